==================
Log, static drop
==================

The log's grid was analysed on its first placement (run 6) at the typical
corner, 0.7 V, with the specification's macro power (2.5, 1.8 and 1.2 mW
for each 256x128, 256x64 and 256x32 macro) and the cells' power at the
default activity, fed over its M6 straps as the top feeds it.

==========================  ==========  ==========
Figure                      VDD         VSS
==========================  ==========  ==========
Power                       190 mW      190 mW
Worst drop                  15.1 mV     15.0 mV
Worst drop, share           2.16%       2.15%
Mean drop                   0.87 mV     0.90 mV
Partition share             0.8%        0.8%
==========================  ==========  ==========

The log misses its 0.8% share (5.6 mV) by far, where the design review
estimated 1.5 mV along the M5 straps. The worst cells stand in the row
pieces between the table columns at the centre (337, 74 um). There the
rows beside the macros have no via up to M5 over two strap pitches
(PDN-0257 in the grid's log), because the macro grids of the header and
table columns take their halo out of the core grid's M5, so these cells
draw their current along the M1 and M2 rails. The mean drop, 0.9 mV,
agrees with the review's estimate for the straps.

The fix is in the grid: narrow the macro grids' halo to zero, or add M5
straps in the pin channels of the header and table columns, and check
that no row piece lacks a via. The drop stays open in signoff/pending
until then.
