================================
Top ports and the top's wires
================================

The first top placement with the partitions' views (RTL 588bae2) missed
by 935 ps. The following table gives its worst paths and those of the
runs after each fix.

========================================  =======  ========  ===========================
Run                                       WNS      TNS       Worst endpoint
========================================  =======  ========  ===========================
first                                     -935.0   -100,295  ``scan_out[76]``
scan ports false in functional mode       -78.7    -9,052    ``rec0_data[346]``
head, cfg and record budgets moved        -22.0    -22       ``u_reader2/ret_seq[0]``
========================================  =======  ========  ===========================

The scan outputs of the east readers cross the whole strip to the west
pins, and in functional mode nothing reads them. The top's functional
constraints now make the scan outputs false, with the reason beside the
exception, and shift mode times them at 10 ns. A false path from the scan
inputs was tried too, but it left the scan inputs of the top's flip-flops
and the partitions' scan pins untimed (94 unconstrained endpoints in the
CI check). A budget of 0 in their place left the far readers' scan pins
303 ps short, so the scan inputs now get a multicycle of four periods in
functional mode, with its reason beside it.

The records of the north readers cross the south readers before they reach
the south pins; the head leaves the log's north edge at its centre and
runs to both ends; and the configuration bus runs from the north band to
the far readers. The partition budgets of these interfaces were moved so
that the top keeps 15%, 25% and its own share for those wires. The
budget document gives the table.

The remaining miss is a return from the log to the east reader pair: the
log's view already misses its own return budget (see the placement
record), and the channel adds its wire.
