==================
SLVT under its cap
==================

The base revision keeps SLVT under 24% of the cells in each level, so
that the clock-raise revision's threshold changes stay within 28%. The
log was repaired three ways on one placement of RTL 3a58afc.

==================================  =======  ========  =====
Repair                              WNS      TNS       SLVT
==================================  =======  ========  =====
RVT and LVT only                    -35.3    -3,621    0.2%
every threshold                     -26.8    -1,090    40.0%
RVT and LVT, then SLVT on the       -73.8    -34,436   0.1%
failing paths alone
==================================  =======  ========  =====

The third repair added almost no SLVT: the second pass judged the target
out of reach and changed nothing (on newer RTL, so its WNS does not
compare). The flow now repairs with every threshold, then gives the SLVT
cells with the most slack at their outputs back their LVT twin until SLVT
is under 22% of the logic cells, and repairs once more without SLVT. On
RTL 383f2e3 the log came to 40% after the first repair, 15.8% after the
cap, and -49.9 ps; the reader to 14.7% and +0.2 ps.

Unchecked: the cap counts logic cells and leaves taps out; sign-off's
count has not been compared.
