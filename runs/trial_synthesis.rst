Trial synthesis and slot count
==============================

The output module keeps one descriptor per cell slot in flip-flops, so the
slot count sets most of the design's size. The plan allows 32 to 64 slots
and asks for the count that brings the placed design nearest 32,000 cells.
Both ends of the range were synthesized from the same RTL at 10 ns with the
slow-corner Liberty, registers kept by policy.

========================== ============ ============
Figure                     64 slots     32 slots
========================== ============ ============
cell buffer macro          2P 1024x32   2P 512x32
cells after synthesis      82,086       56,896
registers                  28,348       18,868
instances after placement  not placed   71,124
========================== ============ ============

Both columns come from the same RTL and synthesis script: the 64-slot one
from ``make synth SLOTS=64 FLOW_DIR=build/flow/slots64`` (run trial-64),
the 32-slot one from run base-p2 (see the runs table).

Decision
--------

32 slots on RM_IHPSG13_2P_512x32_c2_bm_bist. It is the smallest count the
plan allows and the only one whose macros fit one column of the outline.

Even at 32 slots the design is well above the planned 32,000 cells. The
synthesized output module takes about 5,000 to 6,000 cells, against 3,100
in the plan. The per-slot descriptors match the plan's estimate. The excess
is the packet state per input and class, 16 entries of about 49 bits in
every output module, which the plan did not count (784 flip-flops a
module), and 100 clock gates a module for the descriptor file. The cell
count stands as an open item in the README. It is within the sign-off size
bar, which allows 1.5 times the specification's ceiling of 64,000.

The flip-flop count (18,868) also exceeds the 16 scan chains of 1,000 that
the plan assumed, so the design has 20 chains of 943 to 944.
