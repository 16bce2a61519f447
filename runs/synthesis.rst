===========================
First full-size synthesis
===========================

Each level was synthesized whole at 694 ps as soon as its RTL elaborated,
at the slow corner with RVT, LVT and SLVT cells, every register kept by
name and polarity, and DFFHQx4 barred. The following table gives the
result of the RTL on which the floorplan was derived (log 383f2e3,
reader and top a490593).

===========  ======  =========  ====================  ==========  ====
Level        Cells   Registers  Area with macros      Macro area  SLVT
===========  ======  =========  ====================  ==========  ====
cfe_log      45,063  6,870      58,456                52,286      8.0%
cfe_reader   30,274  12,694     11,095                5,504       11.9%
cfe_top      1,695   660        263                   none        low
===========  ======  =========  ====================  ==========  ====

The first log RTL (3a58afc) gave 44,696 cells and 58,442 um2 at medium
effort, with an estimated miss of 22 ps; high effort brought that to 1 ps
in under a minute, so the flow synthesizes at high effort. The first
reader RTL (d59a633) gave 29,974 cells, 12,834 of them registers.

Both partitions come out smaller in cells than planned (65,000 and
40,000), and the log's cells average 0.14 um2 against the planned 0.17.
The outlines derived from these figures are in the floorplan document:
the reader is 205.2 by 95.04 um at 62%, and the log 615.44 by 190.08 um
at 50%, wider than its 56% would give so that the strip keeps 5:1. The
top's own logic is still far below its estimate of 35,000 cells.

One warning stands in the log's synthesis: a read of ``entry_valid`` in
``cfe_log_clear.sv`` can pass the end of its 24 entries, which gives x in
simulation and any value in the netlist.
