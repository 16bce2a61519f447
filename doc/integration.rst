=============
Integration
=============

Spoonsful-CFE is placed in the chip as one hard block, ``cfe_top``, a
5:1 strip between the feed handler to the north and the egress scheduler
to the south. It contains the log partition ``u_log``, four copies of
the reader partition (``u_reader0`` to ``u_reader3``) and the top's own
ports, input register, configuration decoder and spine. The block comes
in two revisions. The base runs at 1.44 GHz (694 ps). The clock-raise
revision aims at 1.50 GHz (666.7 ps) and differs from the base in its
clock period and its hold budget. Its constraints in ``eco/constraints/``
read the same clock, variation and port files with the period changed
and the hold budget set to 5% of it, rounded down. Outline, pins, supply
grid, clock tree, reset and scan are the same in both, and the port
budgets change in picoseconds only, because they are shares of the
period.

The block is not signed off. Of its levels only the reader is, on run
102, and only at 694 ps. The log does not route in its outline at two
lanes a reader. Its database was carried through the flow and sign-off
on run 94 and through the flow again with 13 scan chains on run 96 and
on run 100, which gives run 96's figures, with its misses listed in
``signoff/pending``. The top was built on the views of runs 100 and 102
(run 103). Its whole sign-off run on run 103 is recorded in *Sign-off of
the pass*, section 8. Every figure of the log below, and every top
figure on a path through the log, is therefore of a database that is not
signed off. Run numbers refer to the table of runs (*Runs*, section 1).

The figures read from the flow's databases in ``build/`` are those of
runs 102 (the reader), 100 (the log) and 103 (the top). The own checks
in ``build/checks/`` read those three databases together.

1. Outline
==========

The sizes of the three levels are given in the following table. The die
sizes are the flow settings (``flow/platform.cfg.tcl`` for the
partitions, ``flow/cfe_top.cfg.tcl`` for the top), and every level keeps
a core margin of 1.08 um on each side. The cores are the span of the
rows in the final DEFs of runs 103, 100 and 102.

==========  =================  =====================
Level       Die (um)           Core (um)
==========  =================  =====================
cfe_top     1,052 x 210.4      1,049.814 x 208.17
cfe_log     615.44 x 190.08    613.28 x 187.92
cfe_reader  212.382 x 95.04    210.222 x 92.88
==========  =================  =====================

The top's die area of 221,341 um2 is held under the sign-off goal of
221,400 um2.

The partitions stand in the top as the following table gives, in the
top's coordinates. The lower left corners are the placements in the
final DEF of run 103 (``build/cfe_top/final.def``), and the upper right
corners add the partitions' LEF sizes. The heights are the platform
settings (``partition_y``). ``flow/scripts/macros.tcl`` puts the readers
at the ends of the core and centres the log between them.

=============  ==========  ===========  ===================  ===================
Instance       Place       Orientation  Lower left (um)      Upper right (um)
=============  ==========  ===========  ===================  ===================
``u_log``      centre      N            218.304, 1.152       833.744, 191.232
``u_reader0``  north-west  N            1.104, 108.288       213.486, 203.328
``u_reader1``  south-west  N            1.104, 7.104         213.486, 102.144
``u_reader2``  north-east  FN           838.554, 108.288     1,050.936, 203.328
``u_reader3``  south-east  FN           838.554, 7.104       1,050.936, 102.144
=============  ==========  ===========  ===================  ===================

The east readers are mirrored, so every reader faces the log with its
east edge. The channels between the log and the readers are 4.82 um wide
on the west and 4.81 um on the east, and the channel between the south
and the north readers is 6.14 um. The channel check on run 103 reads
these six channels with the widest at 6.14 um against the limit of 12 um
and passes. The channel between the core's south edge and the south
readers is 6.024 um. The four router violations left after the top's ECO
on run 103 lie in the east channel of 4.81 um, at x 838.4 to 839.0 um,
and are listed in ``signoff/pending``. The north band above the log, up
to the core's edge at 209.25 um, holds the top's input register, decoder
and clock trunk. Every partition's lower edge lies on a multiple of
0.192 um, the common period of the M4 and M6 tracks, so that the tracks
of the partitions continue those of the top.

The floorplan document (*Floorplan*, sections 1 and 2) still gives the
reader outline of 208.98 um and channels of 8.22 um, from before the
reader was widened to 212.382 um in commit 0569ea5.

2. Pins
=======

Every level puts its horizontal pins on M4 and M6 and its vertical pins
on one layer, M5 in the partitions and M7 at the top (``pin_layers_h``
and ``pin_layers_v`` in ``flow/*.cfg.tcl``). The sides are set by
interface in ``flow/scripts/pins.tcl`` and are given in the following
table, as read from the final DEFs of runs 103, 100 and 102.

=======================  ========================  ========================  ====================
Interface                cfe_top                   cfe_log                   cfe_reader
=======================  ========================  ========================  ====================
Update input             north, M7, ``in_data``    north, M5,                none
(``in_*``, ``upd_*``)    level k above log group   ``upd_record`` level k
                         Sk, the rest above the    above group Sk, the rest
                         header group              above the header group
Head (``head``)          inside                    north, M5                 east, M4 and M6
Configuration            inside                    none                      east, M4 and M6
(``cfg_*``, ``ready``)
Lane requests and        inside                    west (lanes 0 to 3) and   east, M4 and M6
returns (``req_*``,                                east (lanes 4 to 7), M4
``ret_*``)                                         and M6
Records and credits      south, M7, below          none                      south, M5
(``recN_*``,             reader N
``credN_*``)
Clock (``clk``)          west, M4 or M6, north     north, M5                 east, M6
                         band
Reset (``rst_n``)        west, M4 or M6, north     north, M5                 east, M6
                         band
Scan enable              west, M4 or M6, north     north, M5                 east, M6
(``scan_en``)            band
Scan chains              west, M4 or M6, three     north, M5                 east, M4 and M6
(``scan_in``,            strips (section 6)
``scan_out``)
Supply (``VDD``,         M7 straps                 M6 straps                 M6 straps
``VSS``)
=======================  ========================  ========================  ====================

In the reader the two lanes take the east edge from y 1.5 to 82.4 um,
lane 0 above lane 1, one bit to a slot on every other M4 or M6 track.
The head stands from 69.5 to 83.8 um and the configuration bus from 46.5
to 83.3 um, among the pins of lane 0 and just above them. The head takes
M4 and M6, and the configuration bus M6 but for two bits on M4. The
clock, reset and scan enable stand on M6 within lane 0's band. The
records and credits lie on the south edge from x 99.6 to 211.6 um. In
the log, lanes 0 to 3 stand on the west edge at the heights of readers 0
and 1, and lanes 4 to 7 on the east edge at those of readers 2 and 3.
Each lane pin of the log and the reader pin of the same bit stand at one
height in the top and on one layer, so the top joins them by a straight
wire across the channel. The own check ``lane-pins`` fails on any pair
that does not (*Floorplan*, section 4). On run 103 it reads the 4,640
lane pins of the log against their readers' pins, with the widest gap at
5.22 um, and passes.

At the top, no port stands beside a reader, because a wire there could
leave only through the 1.08 um between the reader and the die edge. Each
record and credit pin stands on the free M7 track nearest straight below
the reader pin that it serves. The records and credits of the north
readers cross the south readers on M7, with one BUFx6f below each record
pin in the channel between the readers and one BUFx12f at each credit
port. The partitions' views block M1 to M6, so the top routes its
signals over them on M7 alone. It routes signals on M2 to M7, keeps its
supply grid and pins on M1 to M7, and leaves M8 and M9 free.

3. Supply
=========

The block has one supply pair, ``VDD`` and ``VSS``, and one voltage
domain. The partitions carry their grid on M1 to M6 and bring out their
supply pins on the M6 straps, which run to both side edges. The top
builds its grid on M1 to M7, joins every partition's M6 pins from M7 and
brings out its own supply pins on every M7 strap, those over the
partitions included, where the chip's grid connects from M8.

The partition grid of ``flow/scripts/pdn.tcl`` is given in the following
table. VDD and VSS straps stand in pairs. The strap counts were read
from the final DEFs of runs 100 and 102.

==========================  ===========  =============  ===============================
Straps                      Width (um)   Pitch (um)     Placement
==========================  ===========  =============  ===============================
M1 and M2 rails             0.018        0.54           along the rows
M5                          0.12         2.7            pairs 0.072 um apart, offset
                                                        0.3 um
M5 over the log's header    0.312        2.7            pairs 0.12 um apart, offset
and table macros                                        0.6 um
M6, supply pins             0.288        10.8           pairs 0.096 um apart, offset
                                                        0.513 um (log) or 2.9 um
                                                        (reader) above the core's
                                                        lower edge, 18 pairs in the
                                                        log and 9 in the reader
==========================  ===========  =============  ===============================

Offsets are from the core's lower left corner, and over the header and
table macros from the macro's edge. The rails join M5 directly, and M5
joins M6. The record and map macros join the M5 straps from their M4
supply pins, and the header and table macros of the log join their own
M5 straps and through them M6.

The top grid of ``flow/scripts/pdn_top.tcl`` is given in the following
table.

==========================  ===========  =============  ===============================
Straps                      Width (um)   Pitch (um)     Placement
==========================  ===========  =============  ===============================
M1 and M2 rails             0.018        0.54           along the rows of the top's
                                                        own cells
M5                          0.12         5.4            offset 0.3 um
M6                          0.288        10.8           at the heights of the log's M6
                                                        straps
M7, supply pins             0.608        5.4            offset 3.1 um, over the whole
                                                        top, joined to the partitions'
                                                        M6 pins by V6 cuts at a pitch
                                                        of 0.34 by 0.08 um
==========================  ===========  =============  ===============================

The M7 straps stand at twice the density that the top's own cells need,
because every partition's whole current passes the V6 cuts where they
cross its M6 pins.

The static drop limit of 2% per rail is split into 1.2% for the top's
grid and 0.8% inside each partition, because the drops add
(*Spoonsful-CFE design specification*, section 10). The reader reads
0.349% on VSS and 0.309% on VDD in its sign-off drop item on run 102. At
666.7 ps its revision on the base of run 93 reads 0.82% on VSS and fails
the item, and the revision may not change the grid (*Clock-raise ECO at
666.7 ps*, section 3). The revision's whole sign-off run was not
repeated on run 102. The drop of the log at two lanes is not measured,
because its sign-off run on run 94 did not finish, the one on run 96 was
stopped after its drc, lvs and electrical items failed, and none was
made on run 100. The top's whole run on run 103 is recorded in
*Sign-off of the pass*, section 8. The drop item of the sign-off command
at the top joins each partition's whole power at one node. This is
listed as a tool fault in ``signoff/pending``, with the own check
``top-ir`` standing in for it.

4. Clock
========

4.1 Entry and tree
------------------

There is one clock, port ``clk``, named ``core_clk`` in the constraints,
active on the rising edge. It enters the top on the west edge in the
north band above ``u_reader0``. A trunk of four BUFx12f buffers runs
unbranched from the pin along the north band to x 330 um, above the
log's ``clk`` pin on its north edge. From there one balanced tree
reaches the top's registers and each reader's ``clk`` pin on its east
edge, and a chain of BUFx4 buffers of its own reaches the log's. The top
keeps its clock nets on M4 to M7. The partitions' timing views are
written with their clocks propagated, so they carry each partition's
insertion delay, and the top's tree builder balances the reader pins by
it.

The tree builder balances a partition by its latest register, which in
the log lies about 200 ps after the mean arrival that the log's port
budgets count from (section 4.2), so a balanced log would be clocked that
much ahead of the readers. The log is therefore kept off the tree. BUFx12f
buffers behind the trunk's end delay the balanced tree until the log's
chain can place the mean arrival at the log's registers on the readers'
at the slow corner, and the routed ECO trims the chain again by whole
buffers on the extraction. Each partition's view session writes the mean
arrival behind its clock pin beside the view (``LEVEL.CORNER.mean``, 0
for a view of the placed database), and the feed reads it there.

Each partition builds its own tree from its ``clk`` pin with BUFx12f,
BUFx8 and BUFx4 buffers and a skew target of 25 ps. Each SRAM clock pin
is driven by a BUFx8 of its own. In the log it hangs on the register
tree beside the nearest leaf, so that the macro is clocked with the
flip-flops around it. In the reader it takes its clock two tree levels
above the nearest leaf, so that the map macros are clocked ahead of the
registers that capture their read data.

4.2 Insertion delay
-------------------

Every level counts its port budgets from the mean clock arrival at its
own registers (section 7.1), so the insertion delay that a level
presents is that mean. The following table gives it midway between early
and late arrival at each corner, over the flip-flops alone, as the flow's
final stage writes it to ``build/LEVEL/final_clock.txt``. For a
partition it also gives the mean that its view session writes beside the
view (``LEVEL.CORNER.mean``), which the top's clock feed counts from. The
view is timed without the driving cell of the clock port, which the
top's own buffers replace, and its mean is 26 to 29 ps lower at the slow
corner. The range is the earliest and the latest arrival at any clock
pin of the level, macros included, with the early and late derates
applied.

==========  =============  =============  ===============  ======================================
Level       Mean, slow     Mean, fast     Range (ps)       Source
            (view) (ps)    (view) (ps)
==========  =============  =============  ===============  ======================================
cfe_reader  211.3 (182.8)  121.1 (110.1)  100.7 to 248.3   run 109
cfe_log     557.1 (531.5)  355.1 (345.6)  307.2 to 791.2   run 100, on a detailed route stopped
                                                           with 63,695 router violations, not
                                                           signed off
cfe_top     740.8          464.0          121.4 to 794.4   run 115, on the views of runs 100 and
                                                           109, not signed off
==========  =============  =============  ===============  ======================================

The latest arrival is in the reader at a configuration register, in
the log at a header register and in the top at an input register. The
earliest in the reader is at a map macro's clock pin, and in the top at
the log's ``clk`` pin. At the slow corner the mean arrival at the top's
own registers lies more than a period after its ``clk`` port.

The clock reaches each partition's registers through the top's tree, as
the following table gives. The arrivals were read by the own check
``clock-skew`` on runs 100, 109 and 115 (``build/checks/flat/clock_skew.txt``)
at the first loads inside each partition, midway between early and late
arrival.

=============  ==========  ==========
Partition      Slow (ps)   Fast (ps)
=============  ==========  ==========
``u_log``      229.3       141.2
``u_reader0``  574.6       365.6
``u_reader1``  583.3       375.6
``u_reader2``  574.4       364.6
``u_reader3``  578.5       371.9
=============  ==========  ==========

With each partition's view mean added, the log's registers come 14.7 ps
after the readers' on average at the slow corner and 19.1 ps at the fast
one, in the top's final timing on extracted wires (run 115). The pin
lines of ``build/cfe_top/final_clock.txt`` give the late arrival of the
rising edge at each partition's ``clk`` pin, the latest over both
corners: 229.0 ps at ``u_log`` and 581.0 to 590.6 ps at the readers on
run 115.

Across the hierarchy the top's tree must bring every port register of
the engine within 5% of the period (34.7 ps) of the mean arrival over
all its registers (*Spoonsful-CFE project checks*, section 2.7). On runs
100, 109 and 115 this check reads 456 port registers over the limit at
the slow corner and 81 at the fast one, the worst a header register of
the log (``u_log/u_header.seq_q[10]``, 189.7 ps after the mean at the
slow corner and 157.4 ps at the fast one), against 6,419 and 5,483 with
the log on the balanced tree (run 110). The log's own tree spreads its
clock pins over 306 ps at the slow corner and 231 ps at the fast one,
derates included, and it stands on an unfinished route. This miss is
open in ``signoff/pending``.

The clock-raise revision keeps each level's clock tree as the base built
it (*Spoonsful-CFE design specification*, section 13), so it presents
the same insertion delays. Its clock figures in this document are
budgets, not met figures. Only the reader was run at 666.7 ps. On the
base of run 93 its setup misses by 16.7 ps at sign-off on the map
macros' read data, whose clock arrived 52 ps after that of the capturing
registers, and its ECO round was undone with no cell touched. The
revision may not change the tree. On run 102, whose map macros are
clocked two tree levels above the register leaves, the ECO round takes
setup from -19.05 ps to +0.93 ps and touches 3.01% of the instances, and
the revision signs off with setup +0.8 ps and hold +4.1 ps
(*Clock-raise ECO at 666.7 ps*, sections 1 to 5).

4.3 Uncertainty and variation
-----------------------------

``constraints/cfe_clock.sdc`` sets the uncertainty and the on-chip
variation of every level, as the following table gives. Setup
uncertainty is 3% of the period rounded up to the whole picosecond, so
it is 21 ps at both 694 ps and 666.7 ps. The design specification
(section 2.1) gives 20 ps at 666 ps, and the constraints apply 21 ps.

=========================================  ==========  ==========  ==========
Setting                                    694 ps      666.7 ps    Shift, 10 ns
=========================================  ==========  ==========  ==========
Setup uncertainty (ps)                     21          21          300
Hold uncertainty (ps)                      8           8           8
Late derate, cell and net delay            1.05        1.05        1.05
Early derate, cell and net delay           0.95        0.95        0.95
SRAM cell delay, late and early            1.10, 0.90  1.10, 0.90  1.10, 0.90
SRAM checks, late                          1.10        1.10        1.10
=========================================  ==========  ==========  ==========

The SRAMs take twice the derate of the cells around them because the kit
gives them a typical view only. Setup is timed at the slow corner (SS,
0.63 V, 100 C) and hold at the fast corner, with the same derates.

5. Reset
========

``rst_n`` is asynchronous and active low. At the top it enters only the
two-stage synchronizer ``u_rst_sync`` (``rtl/cfe_sync.sv``). The top
registers the synchronized reset once for the partitions and a second
time for its own logic, and each partition registers it once more on
arrival, so every level resets on the same edge. Resets are synchronous,
since the kit's scan flip-flops have no asynchronous reset, and data
registers that are read only with a valid have no reset term.

The edges, counted from E, the first rising edge of ``clk`` at which
``rst_n`` is sampled low, are given in the following table.

=====  ==================================================  ===========================================
Edge   Inside                                              At the ports
=====  ==================================================  ===========================================
E      first synchronizer stage low
E+1    second synchronizer stage low
E+2    reset tree register low, at the partitions'         ``in_ready`` low, so no word is transferred
       ``rst_n`` pins                                      at E+3 or later until the end of reset
E+3    local reset registers of the top and of every
       partition low
E+4    every flip-flop with a reset term in its reset      every ``recN_valid`` low until the end of
       state                                               reset, credit returns ignored
=====  ==================================================  ===========================================

``rst_n`` must be held low for at least 16 cycles. Let R be the first
rising edge at which it is sampled high again. Release passes the same
four stages, and the engine leaves reset at edge R+4. The log then
clears its latest-slot table and every reader its interest maps, which
takes 256 cycles, and credit returns are ignored until the clear is
done. ``in_ready`` first rises no earlier than cycle R+260 and no later
than R+272, and a transfer in that first cycle is accepted.

Words transferred at edges up to E+2, and updates transferred in the 5
cycles before E, may be lost. Records output between E and E+4 belong to
the state before the reset. After reset every subscriber is disabled
with a credit limit of 0 and an all-zero interest map, and log positions
start again at 0 (*Spoonsful-CFE interface specification*, section 5).

6. Scan
=======

Every flip-flop is scanned. The flow swaps each flip-flop for its SDFH
scan twin after the floorplan and stitches the chains after global
placement (``flow/scripts/scan_stitch.tcl``). The scan flip-flops of a
level are cut into columns of equal count from west to east, one column
a chain, and each column is walked in bands of 10.8 um, alternately east
and west. There are 95 chains of at most 1,000 flip-flops each, and both
ends of every chain are top ports on the west edge. The following table
gives the chains by level, with the top's ``scan_in`` and ``scan_out``
bits that carry them (bit n of each for chain n) and the strip of the
west edge where those ports stand.

=============  ======  ===========  ==================================  ======================
Level          Chains  Top bits     West edge strip                     Longest chain
=============  ======  ===========  ==================================  ======================
``u_log``      13      0 to 12      north band                          942
``u_reader0``  20      13 to 32     channel between the west readers    635
``u_reader1``  20      33 to 52     channel under ``u_reader1``         635
``u_reader2``  20      53 to 72     north band                          635
``u_reader3``  20      73 to 92     channel between the west readers    635
top            2       93 and 94    north band                          330
=============  ======  ===========  ==================================  ======================

The chain lengths were read from the flow's stitch of runs 100, 102 and
103 (``build/LEVEL/scan_chains.txt``). The log's 12,235 flip-flops fill
13 chains of 931 to 942, the reader's 12,694 fill 20 chains of 629 to
635, and the top's own 660 fill its two chains with 330 each. The own
check ``scan-shift`` shifts all 95 chains of run 103, 63,671 flip-flops,
and passes. The strips are those that open to the east: the north band
above ``u_reader0``, which also holds ``rst_n`` and ``scan_en``, the
channel between ``u_reader0`` and ``u_reader1``, and the channel under
``u_reader1``. The SDFH cell has only a QN output, so a chain of odd
length returns its bits inverted (*Spoonsful-CFE project checks*,
section 2.1).

In shift mode ``scan_en`` is 1 and the clock runs at 100 MHz (10 ns).
``scan_en`` then selects every flip-flop's scan input, forces the clock
gates open and holds the macros' chip and write enables off, so a shift
never changes the log, the table or the maps. In functional mode
``scan_en`` must be 0. It reaches every SE pin, and every partition's
``scan_en`` pin, through buffers and inverter pairs alone. Both modes
fix ``scan_en`` by case analysis, so it has no port budget and its
change between modes is not timed. The scan port budgets and the
exceptions of functional mode are given in section 7.

7. Port timing
==============

7.1 Budgets
-----------

A budget is the share of the period taken by the level on the other side
of the port, counted from the mean clock arrival at the level's own
registers (the register nearest that mean serves as reference). The
procs ``input_budget`` and ``output_budget`` of
``constraints/cfe_clock.sdc`` set the maximum delay to that share of the
period and the minimum to a hold budget. The base's hold budget is
34 ps, 5% of 694 ps, and the revision's constraints set it to 5% of
666.7 ps rounded down, 33 ps. Ports with a hold budget of their own keep
it in both. Every input is driven by a BUFx4_ASAP7_75t_R and
every output is loaded with 5 fF. The partitions' timing views for the
top are written without these drivers, which the top's own cells
replace. Uncertainty and derates (section 4.3) apply inside each level
on top of the budgets.

In the tables below the hold columns give how long after the mean
arrival an input is held, or an output holds its value. The 666.7 ps
columns are budgets, not met figures (section 7.3). In shift mode
every port keeps the same share of 10 ns, which gives 5,000 ps to the
scan ports.

7.2 Top ports
-------------

The following table gives the budgets of the top's ports
(``constraints/cfe_top.ports.sdc``), which the specification fixes.

==================  =============================  ====  ======  ========  ========  =========
Interface           Ports                          Dir   Share   Max at    Max at    Hold (ps)
                                                                 694 ps    666.7 ps
==================  =============================  ====  ======  ========  ========  =========
Update input        ``in_valid``, ``in_data``      in    40%     277.6     266.7     0
Update ready        ``in_ready``                   out   45%     312.3     300.0     0
Records             ``recN_valid``, ``recN_sub``,  out   45%     312.3     300.0     0
                    ``recN_data``
Credits             ``credN_valid``,               in    50%     347.0     333.4     0
                    ``credN_sub``
Scan inputs         ``scan_in``                    in    50%     347.0     333.4     0
Scan outputs        ``scan_out``                   out   50%     347.0     333.4     0
Reset               ``rst_n``                      in    bound   694.0     666.7     none
==================  =============================  ====  ======  ========  ========  =========

``rst_n`` has an input delay of 0 and a bound of one period on its wire
to the synchronizer in place of a budget.

7.3 Partition ports
-------------------

The following table gives the budgets of the partition ports
(``constraints/cfe_log.ports.sdc`` and
``constraints/cfe_reader.ports.sdc``). Their derivation from the latency
tables is in *Port timing budgets*, section 3.

=================  ======  ===================================  ====  ======  ========  ========  ========  ========
Interface          Level   Ports                                Dir   Share   Max at    Max at    Hold at   Hold at
                                                                              694 ps    666.7 ps  694 ps    666.7 ps
=================  ======  ===================================  ====  ======  ========  ========  ========  ========
Reset              both    ``rst_n``                            in    35%     242.9     233.3     34        33
Update             log     ``upd_valid``, ``upd_key``,          in    45%     312.3     300.0     34        33
                           ``upd_seq``, ``upd_record``
Update ready       log     ``upd_ready``                        out   55%     381.7     366.7     34        33
Head               log     ``head``                             out   65%     451.1     433.4     34        33
Head               reader  ``head``                             in    70%     485.8     466.7     34        33
Configuration      reader  ``cfg_*``                            in    70%     485.8     466.7     34        33
Reader ready       reader  ``ready``                            out   60%     416.4     400.0     34        33
Lane requests      log     ``req_valid``, ``req_pos``           in    30%     208.2     200.0     34        33
Lane requests      reader  ``req_valid``, ``req_pos``           out   72%     499.7     480.0     34        33
Request hold       log     ``req_hold``                         out   38%     263.7     253.3     34        33
Request hold       reader  ``req_hold``                         in    67%     465.0     446.7     34        33
Lane returns       log     ``ret_*``                            out   30%     208.2     200.0     34        33
Lane returns       reader  ``ret_*``                            in    75%     520.5     500.0     13        13
Records            reader  ``rec_valid``, ``rec_sub``,          out   70%     485.8     466.7     0         0
                           ``rec_data``
Credits            reader  ``cred_valid``, ``cred_sub``         in    55%     381.7     366.7     0         0
Scan inputs        both    ``scan_in``                          in    50%     347.0     333.4     0         0
Scan outputs       both    ``scan_out``                         out   50%     347.0     333.4     0         0
=================  ======  ===================================  ====  ======  ========  ========  ========  ========

The reader is signed off against the 694 ps budgets on run 102. The
log misses the output budget of its returns by up to 660.2 ps at
sign-off on run 94, and its setup on extracted wires reads -931.8 ps on
run 100. The top's setup on extracted wires reads -757.8 ps on the same
returns into the readers on run 103 (``u_reader0/ret_record[820]``).

The own check ``flat-timing`` times runs 102, 100 and 103 as one netlist
(``build/checks/flat/result.txt``), with the results of the following
table. It judges 694 ps and fails there. At 666.7 ps it times the same
base databases with the period changed and reports the figures only.

========  ======  ==========  ==========
Period    Corner  Setup (ps)  Hold (ps)
========  ======  ==========  ==========
694 ps    slow    -931.9      -23.3
694 ps    fast    -640.1      -19.8
666.7 ps  slow    -958.9      -23.3
666.7 ps  fast    -667.1      -19.8
========  ======  ==========  ==========

The worst setup path lies inside the log, from a lane register to a
return register, and the worst across a partition pin is the log's
returns into the readers at -748.8 ps (694 ps, slow corner). The miss is
listed in ``signoff/pending``.

The 666.7 ps columns are budgets, not met figures. Only the reader was
run at 666.7 ps. On the base of run 93 its ECO round was undone with no
cell touched, and its sign-off fails slack at -16.7 ps and the static
drop at 0.82% on VSS against 0.8%. On run 102 its round reaches +0.93
ps and touches 3.01% of the instances, and its whole sign-off run passes
(*Clock-raise ECO at 666.7 ps*, sections 1, 3 and 5). The log and the
top have no revision, so flat timing at 666.7 ps has no revised views to
read.

7.4 Exceptions
--------------

The constraints hold the exceptions of the following table, all at the
top. The partitions have none, and their scan ports keep their budgets
in both modes. The clock-raise revision adds no exception.

==================================  =========  ===============================================
Exception                           Mode       Reason
==================================  =========  ===============================================
multicycle of 4 for setup and 3     func       ``scan_en`` at 0 deselects every scan input,
for hold from ``scan_in``                      so no register captures it, and the wire to
                                               the far readers gets four periods
false path to ``scan_out``          func       no one reads the scan outputs in functional
                                               mode
maximum delay of one period from    both       ``rst_n`` is asynchronous and enters only the
``rst_n``, clock latency ignored               synchronizer
no hold check from ``rst_n``        both       the first synchronizer stage may go
                                               metastable
``recN_data[575]`` held at 0        both       tag bit 15 of a record is always 0, and each
                                               reader drives it from a tie cell that its view
                                               does not time
``scan_en`` held at 0 or 1          both       selects the mode (section 6)
==================================  =========  ===============================================

The multicycle on ``scan_in`` rests on the scan structure check, which
requires at all three levels that ``scan_en`` reaches every SE pin
through repeaters with an even number of inversions and that every
``scan_in`` bit reaches exactly one load, the SI pin that starts its
chain or a partition's ``scan_in`` pin (*Spoonsful-CFE project checks*,
section 2.2).

8. Neighbours
=============

8.1 Outside the block
---------------------

The block assumes of the chip around it what the following table gives
(*Spoonsful-CFE interface specification*, sections 2 to 5, and *Port
timing budgets*, section 2). Every top port has a hold budget of 0, so
an input must not change before the mean clock arrival at the top's
registers, and an output may change from that time on.

==================  ==================================  =============================================
Neighbour           Ports                               Assumption
==================  ==================================  =============================================
Feed handler,       ``in_valid``, ``in_data``,          drives the inputs within 40% of the period and
north               ``in_ready``                        takes ``in_ready`` within 45%. A word moves at
                                                        a rising edge at which ``in_valid`` and
                                                        ``in_ready`` are both high. ``in_ready`` is a
                                                        register output, low in the cycle after every
                                                        transfer and for four cycles after an
                                                        interest-map row.
Egress scheduler,   ``recN_*``, ``credN_*``             takes every record that ``recN_valid`` marks,
south                                                   since there is no ready, and takes the outputs
                                                        within 45% of the period. Returns credits with
                                                        ``credN_valid`` and ``credN_sub`` within 50%.
                                                        Discards the records and credit state of
                                                        the engine from before a reset.
Reset source,       ``rst_n``                           holds ``rst_n`` low for at least 16 cycles.
west                                                    Its wire to the synchronizer takes at most one
                                                        period.
Clock source,       ``clk``                             one clock of 694 ps (666.7 ps in the
west                                                    revision), rising edge
Test controller,    ``scan_en``, ``scan_in``,           holds ``scan_en`` at 0 in functional mode and
west                ``scan_out``                        at 1 to shift at up to 100 MHz, and takes 50%
                                                        of the shift period on each scan port
==================  ==================================  =============================================

8.2 Between the levels
----------------------

Inside the block the top and the partitions are each other's neighbours.
On every crossing but the lane requests the shares of the driving and
the receiving level add to at most 95% of the period, which leaves at
least 5% for the top's wire. The head leaves 35% for its run along the
north band to both ends of the strip, and the records 25% for the north
readers' crossing of the south readers. The lane requests leave only 2%
(72% in the reader and 30% in the log), which is an open deviation from
the 5% rule (*Port timing budgets*, section 3).

Each partition assumes that every functional port is driven from, or
drives, a register of the level beyond it whose clock-to-output and wire
take more than the hold budget at the fast corner (34 ps, or 33 ps in
the revision). The reader's return inputs are held for only 13 ps,
because the top keeps 21 ps of the log's 34 ps (20 ps of 33 ps in the
revision) for its 8 ps of hold uncertainty and the offset between the
two partitions' trees. The reader's record and credit ports meet the
top's own ports and assume no hold, as do all scan ports, whose chain
ends may join flip-flop to flip-flop.

Each partition also relies on the top for its place and its supply. The
top must place it at the height of the platform settings, so that every
lane pin faces its partner on one top track, and route no signal of its
own over it below M7. Its M7 straps at 5.4 um must land on the
partition's M6 supply pins. The top must bring the clock to the
partition's pin so that the port registers lie within 34.7 ps of the
engine's mean arrival (section 4.2), and send the reset from its one
tree register to every partition in the same cycle.
