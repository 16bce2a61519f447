=============================
Spoonsful-CFE log partition
=============================

1 Design
========

The log partition ``cfe_log`` appends every book update to a circular log
of 2,048 slots, clears the valid flag of the key's previous entry, and
serves the eight lanes of the four readers, two a reader, from eight
single-port banks.
It is placed once, as ``u_log``. Slot p lies in bank p mod 8 at row p/8. A
bank is one fakeram_256x128 in each record group S0 to S3 (record level k
in group Sk) and one fakeram_256x64 in the header group H, all at the same
row. The latest-slot table is eight fakeram7_256x32. Every macro sits
behind its ``cfe_sram_*`` wrapper.

A register named in a cycle of the tables below is loaded at the end of
that cycle. The units are given in the following table, one module a
file.

======================  =============================================================
Module                  Contents
======================  =============================================================
``cfe_log``             reset register of the central units, unit connections,
                        partition assertions
``cfe_log_control``     input strobe, write position, head and its internal copy,
                        lapped compare, first register of the return flags
``cfe_log_queue``       three-entry request queue and hold of one lane, 8 instances
``cfe_log_arbiter``     bank arbiter with a rotating priority and shared reads, one
                        copy in each group
``cfe_log_table``       latest-slot table, merge, bypass register, clear after reset,
                        clear candidate
``cfe_log_clear``       24-entry clear queue with one chain per bank, two-entry
                        stage, header read and check of each bank
``cfe_log_header``      group H: reset register, key and seq input register, eight
                        header macros, its arbiter copy, which also pops the queues,
                        lane and return registers, last register of the return flags
``cfe_log_slice``       group Sk: reset register, record level input register, eight
                        record macros, its arbiter copy, lane and return registers,
                        4 instances
======================  =============================================================

The ports are given in the following table. L is the lane, 0 to 7. Lane
l of reader r is lane r × LANES + l, so with LANES = 2 lanes 2r and 2r+1
are reader r's.

=====================  =====  ======  ===================================================
Port                   Dir    Width   Function
=====================  =====  ======  ===================================================
``clk``                in     1       core clock
``rst_n``              in     1       registered reset from the top, active low
``scan_en``            in     1       scan shift, holds macro enables off
``scan_in``            in     12      scan chain inputs, stitched in layout
``scan_out``           out    12      scan chain outputs, tied low in the RTL
``upd_valid``          in     1       book update strobe from the top's input register
``upd_key``            in     12      key
``upd_seq``            in     32      sequence number
``upd_record``         in     512     record, level k in bits 128k+127 to 128k
``upd_ready``          out    1       a strobe two cycles later is taken
``head``               out    15      next position to be written
``req_valid``          in     8       request of lane L
``req_pos``            in     8x15    position requested by lane L
``req_hold``           out    8       lane L must not load a new request
``ret_valid``          out    8       return of lane L, in request order
``ret_entry_valid``    out    8       header valid bit
``ret_lapped``         out    8       position was lapped when the read was granted
``ret_type``           out    8x4     header type
``ret_key``            out    8x12    header key
``ret_seq``            out    8x32    header sequence number
``ret_record``         out    8x512   record
=====================  =====  ======  ===================================================

Every output comes straight from a flip-flop, except ``scan_out``. Of the
returns, only ``ret_valid`` and ``ret_lapped`` come from registers with a
reset term. ``ret_entry_valid``, ``ret_type``, ``ret_key``, ``ret_seq`` and
``ret_record`` are defined only while ``ret_valid`` is high.

2 Entry and return formats
==========================

The header macro of a slot holds the fields of the following table. A
clear writes the header with valid 0, and only that bit of a cleared
header is defined.

=========  ======  ==================================================
Bits       Field   Use
=========  ======  ==================================================
0          valid   set by the append, cleared by the clear
4:1        lap     lap bits of the entry's position
8:5        type    always 0 (book update)
20:9       key     instrument key
52:21      seq     sequence number
63:53      unused  written as zero
=========  ======  ==================================================

A latest-slot table word holds two 16-bit entries, for key K in macro
K[11:9], row K[8:1], bits 16K[0]+15 to 16K[0]. An entry is present (bit
15) and the key's last position (bits 14:0). The table is all zero after
the clear that follows reset.

A lane return is the 512-bit record from the four record groups, valid,
type, key and seq from group H, and the lapped and return-valid flags,
which the control unit computes and group H registers last, 563 bits in
all. It carries no position, because every lane's returns come back in
request order.

3 Append pipeline
=================

The top loads a word into its input register when ``in_valid`` and
``in_ready`` are high, and strobes ``upd_valid`` for exactly one cycle in
the next cycle. ``upd_ready`` high in cycle n promises that a strobe in
cycle n+2 is taken, so the log loads every strobe without a handshake.
Strobes are at least two cycles apart. Counted from the transfer at the
top's input, an update passes the steps of the following table.

=====  ================================================================================
Cycle  Step
=====  ================================================================================
0      top input register
1      ``upd_valid`` strobe; input register loaded: record level k in group Sk, key and
       seq in group H; it holds the entry until the bank write
2      slot assigned from the write position, which advances; each group registers the
       slot; the table macro registers the index read at key K
3      bank write of all five macros; table word from the macro or the bypass register,
       merged and written back; bypass register, clear candidate and head loaded
4      ``head`` shows the new position; clear candidate enters the clear queue
5      readers' head registers hold it; a lane may pick the new position
=====  ================================================================================

The head follows the write position one cycle later, so in cycle 3 it
still equals the position being written. An internal copy of the head
register gives the table, header and clear logic that position and its
lap, and the ``head`` port has its register to itself. A read of the new
entry needs a grant in cycle 7 or later, which comes after the bank write
at the end of cycle 3.

The previous entry of the key is cleared as section 5 gives. With an idle
bank its header is read in cycle 6 and written in cycle 7, so a lane read
granted in cycle 8 or later finds it invalid.

4 Latest-slot table
===================

Reads fall in cycle 2 and writes in cycle 3 of an update, and updates are
at least two cycles apart, so the single-port macros never see a read and
a write in one cycle. Only the macro that holds the key is enabled.

In cycle 3 the word read at the end of cycle 2 passes an 8:1 select by
K[11:9], then the bypass select, and is merged: K's half becomes {1, new
position} and the partner's half is kept. The merged word is written back
at the end of cycle 3 and also loaded into the bypass register, with its
index K[11:1]. This is the one-cycle path from the registered index read to
the next index write. The half that held K's old entry is loaded into the
clear candidate register with K when it is present and its slot differs
from the one being written. An update that lands on its key's previous
slot overwrites that entry itself, and after 16 laps the lap bits of the
two can be equal, so a clear of it could match the new header.

In cycle 2 the next update compares its index with the bypass register and
registers the match. When it matches, the bypass word replaces the macro's
read data in cycle 3. With updates two cycles apart the macro already holds
that word, and assertion ``a_bypass_word`` checks that the two agree. Two
updates of one key two cycles apart therefore give the second a clear of
the first one's position.

After reset the table writes zeros to rows 0 to 255 of all eight macros in
parallel, one row a cycle. If the log's reset register is first seen high
in cycle m, row 0 is written in cycle m, row 255 in cycle m+255, and
``upd_ready`` is high from cycle m+257. During reset the macros are written
at row 0 with zeros in every cycle, which the clear repeats.

5 Clears
========

5.1 Clear queue
---------------

A clear candidate {P, K} enters the queue in cycle 4 when the write
position W is at most 2,048 ahead of P (W − P ≤ 2,048, 15-bit modular,
with the compare of section 6.3). Otherwise slot P has already been given
a new position and the clear is dropped without a bank access. Kept
clears wait in 24 shared entries, each with valid, expired, position, key
and a next pointer. Each bank chains its own entries from its first
(oldest) to its last through the next pointers, and moves the first of its
chain into its own stage (section 5.2) independently of the other banks.
A free entry for the next clear is searched a cycle ahead, which is safe
because clears arrive at most one every two cycles.

The compare sees 15 bits only, so it also keeps the clear of a key whose
latest entry lies a whole number of turns of 32,768 positions back, plus
at most 2,048. Slot P then holds a newer entry of another key, and the
clear finds nothing to clear. Such a clear is called a miss below. A clear
that matches always targets an entry within 2,048 positions of W.

A waiting entry expires when its slot is assigned a new position, because
that append overwrites the entry it targets. The compare is on the 11 slot
bits alone, so it also holds for a table entry older than 16 laps, whose
15-bit distance from W has wrapped. An expired entry stays in its chain and
leaves it without a bank access when it is first, in any cycle. A staged
entry expires in the same way, and leaves the stage without a bank access
when it is the older of the two.

A registered count of the valid entries, which follows the inserts and
departures of the cycle before, is compared with 20, and ``upd_ready``
falls when it is more. The count misses the clears of
strobes from four cycles back up to the strobe that ``upd_ready``
promises, which are at most four, so 24 entries never overflow. If the
queue fills that far, the input stops until the clears drain, and no clear
is lost. Clears in a bank's stage and check register have left the queue
and are not counted.

5.2 Header read and write
-------------------------

Each bank has a stage of two entries and a check register, each holding
row, lap and key. In every cycle in which its stage was not full at the
start of the cycle, the bank moves the first entry of its chain into the
stage, and the entry leaves the queue. The stage is refilled from
registers alone, so the chain pointers, the entries and the fill count
never wait on a header read. An entry that enters the queue at the end of
cycle t can be staged in cycle t+1 and read in cycle t+2.

The bank reads the header at the row of the older staged entry in any
cycle without an append or a clear write of its own, and that entry moves
to the check register. The steps are given in the following table.

=====  =============================================================================
Cycle  Step
=====  =============================================================================
n      header read at the row of the older staged entry, which moves to the check
       register
n+1    check cycle: the header is written with valid 0 when its valid bit is set and
       its key and lap equal the checked key and lap. After a miss the bank is free,
       and the next staged entry is read in this cycle.
=====  =============================================================================

A clear that writes therefore takes two cycles of its bank and a miss
takes one. When an append takes the bank in the check cycle, the match is
computed from the read data in that cycle and kept, and the write moves to
the next cycle. The kept match is cancelled when that append wrote the
clear's own row, which is the case of an append landing on slot P between
the clear's read and its write. Appends to one bank are at least 16 cycles
apart, so the write is never deferred twice.

The lanes find a bank busy from a register of its own, which is set for
cycle c+1 when, in cycle c, an entry entered the stage, the stage held an
entry that had not expired, or a check met an append. This covers every
read and write of the clears whatever the compare gives. The header macro
is enabled in every busy cycle, so the compare reaches only the write
enable, the address select and the stage's read pointer. A check that
misses with nothing staged behind it therefore makes a read that nothing
uses.

A clear never invalidates a newer entry: a newer entry at slot P has
another lap (or a later slot reassignment dropped the clear), and a newer
entry of K elsewhere has another position.

5.3 Queue depth
---------------

Only clears that write can make a bank's queue grow, because a miss takes
one cycle against the two cycles between arrivals. The queue is therefore
longest when the clears that write come first, and their worst burst is
derived as follows. Slots 0 to 2,047 hold distinct keys,
and then every update, one each two cycles, is of a key whose latest entry
lies in bank 3, so every clear targets bank 3. There are 256 such keys at
first. Each update moves one key out of bank 3, and every eighth update is
itself written to bank 3 and adds one back, so the burst lasts at most
256 × 8 / 7 ≈ 292 updates (584 cycles). The targets stay within 2,048
positions of W, so none is dropped for expiry.

In every 16 cycles bank 3 takes one append and 8 clears arrive. The other
15 cycles serve 7.5 clears, because a clear uses two of them, and one that
spans the append (read, append, deferred write) still uses only two of its
own. The queue therefore grows by half an entry every 16 cycles, or by one
every 16 updates: 292 / 16 = 18.3 entries at the end of the burst.

The number of misses is not bounded by the bank's slots, because every
key last written a whole number of turns back can alias into bank 3's
range. When misses follow the burst at the full rate, the 18.3 clears
that write ahead of them still drain at 7.5 every 16 cycles, which takes
about 39 cycles, while 19.5 misses arrive. The queue grows by about 1.2
more entries, to 19.5. From then on bank 3 serves 15 misses every 16
cycles against 8 arrivals, and the queue shrinks. A miss mixed in among
the clears that write brings two cycles between arrivals and uses one, so
it does not make the queue longer. The count of valid entries therefore
stays at 20 or below, which is not more than the limit of 20, and
``upd_ready`` stays high. The input keeps its full rate whatever the ages
of the keys. Any update of another key in a 16-cycle window brings that
window's arrivals to 7 or fewer, so mixing banks does not make the burst
worse. After the burst the queue drains, and lanes that read bank 3 wait
until it is empty, because clears go before lanes.

The testbench's bank-burst run (``+test=clear_race``) sends a burst of 256
bank-3 updates and measures the input rate during it. The lap run
(``+test=lap``) sends the whole bank-4 burst of 532 aliased keys, then a
bank-2 burst of 292 matching clears and 200 misses, which sets the bound
above, and checks the input rate through both.

6 Lane path
===========

6.1 Request queues and hold
---------------------------

Each lane has a queue of three positions. The request on ``req_valid`` in a
cycle is written at the end of it, and only the oldest entry, the front,
competes for its bank. The front's bank is also kept decoded in a one-hot
register, zero while the queue is empty, which every arbiter copy reads. A
granted front leaves at the end of its grant cycle. ``req_hold`` is a
register. A lane may load a new request into its request register at the
end of any cycle in which ``req_hold`` is low, and that request reaches the
queue in the next cycle. The hold is therefore set when, after the current
cycle, two entries are used and the hold was low (a request may still be on
its way), or all three are used. A request loaded while the hold was low is
never dropped, and a lane that is granted every cycle can request every
cycle.

6.2 Pipeline
------------

Counted from the cycle in which a lane's request register is loaded, a
request passes the steps of the following table when its bank is free.

=====  ================================================================================
Cycle  Step
=====  ================================================================================
0      reader's request register loaded
1      ``req_valid`` and ``req_pos`` at the log; request written into the lane's queue
2      request at the front; each group's arbiter copy grants; bank address registered
       in all five macros; front position registered for the lapped compare
3      macro read data; each group selects the granted bank for the lane and loads its
       lane register; lapped compare; return flags loaded in the control
4      each group's return register loaded; ``ret_valid`` and ``ret_lapped`` loaded in
       group H
5      ``ret_*`` driven; reader's lane input register loaded
=====  ================================================================================

A request that waits for its bank is returned that many cycles later, and
every lane's returns keep their request order, because only the front
competes and the path from grant to return is fixed at three cycles. A
request that enters an empty queue and is alone on a free bank is
returned four cycles after it is on ``req_valid``.

In each group, a lane's lane register has a clock gate enabled by the
group's select flag for the lane, which is the grant of the cycle before.
The return register behind it loads every cycle without a gate, which keeps its
clock near the mean arrival that the port budgets count from. A return
from a group on the far side of the log therefore crosses the log in two
cycles, from the lane register beside its group to the return register in
the centre and from there to the lane's pins (*Floorplan*, section 3).
The return flags are loaded in the control in cycle 3 and registered once
more in group H, beside the header's return registers, so that they leave
the log with the data. These registers came with the one-lane pass and
are kept at two lanes, where each cut carries twice the returns
(*Spoonsful-CFE design specification*, section 4.1).

6.3 Lapped compare
------------------

A read of position c is lapped when W − c > 2,048 (15-bit modular), with W
taken in the grant cycle. The front position is registered in the grant
cycle and compared in the next one against the internal head copy, which
then holds W of the grant cycle. A read granted in cycle 2 of an append
reads the slot before the bank write and compares against W before it
advances. In cycle 3 the append holds the bank. From cycle 4 on W has
advanced, so a read of the slot's old position is reported lapped. A slot
being written is therefore never returned as its old entry without the
lapped flag.

The slot borrow selects between a lap difference of 0 and of 1, and both
are tested as equalities against the front's lap and its successor, which
is registered with the front position. A subtractor there missed setup by
165.9 ps at placement (run 72). The compare is made for each of the eight
lanes, each of the same depth.

7 Bank arbitration
==================

Each bank port does one thing a cycle, with the priorities of the
following table.

========  =============================  ==========================================
Priority  Operation                      Macros
========  =============================  ==========================================
1         append write                   all five
2         clear read or clear write      header only, the record macros idle
3         lane read                      all five
========  =============================  ==========================================

Lanes are ranked by a rotating priority: one lane ranks first, then the
lanes after it, and the first place moves by one lane every cycle. Each
arbiter copy keeps the ranking as a matrix of 28 registers (lane j before
lane l, for j < l), which moves one step along its diagonal every cycle.
A lane's front is picked unless a front that ranks before it names the
same bank and another slot, and a picked front is granted when its bank is
free. The picked fronts of a bank therefore share one slot, and all of them
take that one read, since the groups can steer one bank to several lanes.
The bank's row comes from its first-ranked front, which is always picked,
so the macro address needs no slot compare.
A waiting front ranks first once in every eight cycles, and is granted
then unless an append or clear holds its bank.

Group H and each record group hold their own copy of the arbiter, fed by
the same registered queue fronts, append slot and clear accesses, and with
pointers that count from the same reset, so all five make the same grants
without grant wires along the log. Assertion
``a_arbiter_copies_agree`` compares the copies of H, S0 and S3. Synthesis
must keep the copies' registers apart.

8 Conflicts
===========

Where two requests can meet on one bank or slot in one cycle, the outcome
is fixed as the following table gives.

=============================================  ==============================================
Meeting                                        Outcome
=============================================  ==============================================
append and clear on one bank                   append first; a clear read waits for a cycle
                                               without an append, and a write due in the
                                               append's cycle waits one cycle
append on the slot of a clear between its      clear write dropped, the new entry stays valid
read and its write
clear whose slot was reassigned while it       dropped without a bank access when it is
waited                                         first in its bank's chain or the older entry
                                               of its stage
update on the slot of its key's previous       no clear, the append overwrites that entry
entry
append or clear against a lane read            lane waits in its queue, not lost
lanes on one bank, different slots             the slot of the first-ranked front is read
lanes on one bank, one slot                    one read, returned to every lane of that slot
                                               that no earlier-ranked front contradicts
lane read of a slot being appended             reported lapped (section 6.3)
same key in two updates two cycles apart       bypass word used, the second clear targets
                                               the first update's position
several banks with clears waiting              each starts its own oldest, in parallel
clears of one bank                             oldest first, a miss in one cycle and a
                                               clear that writes in two
=============================================  ==============================================

9 Reset
=======

The log registers ``rst_n`` once, in one flip-flop for the central units
and one in each group, all at the same edge, and uses the registered
signal as a synchronous reset. The group registers keep each reset tree
inside its group. The bypass register's clock gate is enabled during
reset, so that register takes its reset value too. If ``rst_n`` is first
seen low at an edge, every flip-flop with a reset term holds its reset
value from the next edge on, and ``upd_ready``, ``req_hold`` and
``ret_valid`` are low. Macro contents survive reset. Positions restart at
0, the table is cleared as section 4 gives, and the clear queue, its
stages and the lane queues are empty.

The data registers of the groups have no reset term, and their clock
gates are not enabled by reset. These are the input registers of the
record levels and of the key and seq, which are read only by the lookup
and append of the update they hold, and the lane and return registers.
With a reset term, a group's reset reached the 512 lane register
multiplexers of a record group at one lane (run 63) at the end of its own
high-fanout tree and missed setup there, and the reset ahead of a gate's
enable missed at the gate's early clock pin (run 65). At two lanes a
record group has 1,024 of them, so the registers keep no reset term. The
lane and return registers therefore keep their last word, or an unknown
value after power-up, through reset and until the lane's next grant. ``ret_entry_valid``, ``ret_type``,
``ret_key``, ``ret_seq`` and ``ret_record`` are defined only while
``ret_valid`` is high, and the reader uses them only then.

10 Registers
============

The flip-flops per unit are given in the following table, counted in the
netlist of the one-lane synthesis of section 12 (run 74), which kept 6,817
flip-flops. The clear queue's stage was added after run 74, so its row
and the total count the RTL, with 416 flip-flops of stage more than that
netlist had. At two lanes the lane and return registers, select flags,
ranking, return flags and lane queues grow with the eight lanes, and the
two-lane RTL has not been synthesized in a recorded run.

======================  ==========  ===============================================
Unit                    Flip-flops  Main groups
======================  ==========  ===============================================
record group, each      1,187       lane registers 512, return registers 512,
                                    record level 128, select 16, ranking 6, append
                                    slot 12, reset 1
header group            467         lane registers 196, return registers 196, key
                                    and seq 44, select 16, return flags 8, ranking
                                    6, reset 1
clear queue             1,571       entries 816, stage 416, check 192, chains 88,
                                    bank state 40, fill 14, free entry 5
control                 136         front positions 60, front next laps 16,
                                    positions 45, return flags 12, strobe 3
table                   82          bypass 44, candidate 28, clear 9, match 1
lane queue, each        57          entries 45, front bank 8, fill 3, hold 1
central reset           1
total                   7,233
======================  ==========  ===============================================

Clock gates, with their test enable on ``scan_en``, cover every register
group of 32 bits or more that has a load enable, 26 gates in all, as
counted in the same netlist. The record level of each group and the key
and seq in H have one gate each (on the strobe), and so has each lane
register in every group (on its select flag, the grant of the cycle
before). The bypass register has one on the table write, which reset also
enables. The return registers load every cycle and have no gate.

11 Assertions
=============

The RTL carries concurrent assertions for the rules of the following
table. They are disabled during reset, and from the first cycle of a
shift until the reset that follows it, because a shift leaves the
registers undefined.

==============================  ====================================================================
Assertion                       Rule
==============================  ====================================================================
``a_uncontended_latency``       a request that enters an empty queue and is alone on a free bank is
                                returned four cycles after it is on ``req_valid``
``a_return_order``              ``ret_valid`` follows each grant by exactly three cycles
``a_flag_order``                the control's return-valid flag follows each grant by exactly two
                                cycles
``a_next_lap``                  the registered successor lap is the granted position's lap plus one
``a_grant_at_front``            only a queue front is granted
``a_queue_overflow``            no request arrives at a full queue that is not popped
``a_empty_push_front``          a request into an empty queue is the front in the next cycle
``a_front_request``,            the one-hot front bank matches the front position, and names at
``a_one_bank``                  most one bank
``a_append_latency``            the head moves to the new position three cycles after the strobe
``a_strobe_promised``           a strobe comes two cycles after ``upd_ready`` was high
``a_strobe_spacing``            strobes are at least two cycles apart
``a_table_write_follows``,      every index read is followed by its write in the next cycle
``a_table_write_after_read``
``a_bypass_word``               a bypass hit's word equals the macro's word
``a_table_one_access``,         the table sees one access a cycle
``a_table_clear_alone``
``a_clear_queue_room``,         no clear arrives at a full queue or on a used entry, and clears are
``a_insert_free``,              at least two cycles apart
``a_clear_spacing``
``a_live_not_lapped``           a waiting entry that has not expired is not lapped by W
``a_chain_first_valid``,        a bank's chain starts at an entry in use that targets that bank
``a_chain_bank``
``a_clear_not_append``,         a clear never reads or writes a bank in an append cycle, every read
``a_clear_reserved``            or write of a clear falls in a cycle that the bank's busy register
                                holds
``a_late_after_append``         a deferred write follows a check that met an append
``a_miss_reads_next``           after a header read that misses, the bank reads the next staged
                                entry in the check cycle when one is staged and the bank has no
                                append
``a_write_after_match``         a clear writes only after a read whose header matched, in the check
                                cycle at the row read, or one cycle later across an append
``a_bank_served``,              a free bank with a request grants its one first-ranked front, the
``a_first_served``,             lane that ranks first is granted when its bank is free, and no lane
``a_busy_bank_idle``            is granted a busy bank
``a_one_slot``                  the lanes granted one bank name one slot
``a_arbiter_copies_agree``      groups H, S0 and S3 grant the same lanes
``a_rank_first``                exactly one lane ranks first in each arbiter copy
``a_fill_count``                the fill count equals the valid entries of the cycle before
==============================  ====================================================================

Each assertion of the clear schedule (``a_clear_not_append`` to
``a_write_after_match`` in the table) was seen to fail in the lap run on a
copy of the clear unit with one fault put in. The faults were a write
after every check, no read in a check cycle, a read in an append cycle, no
busy cycle after an entry is staged, and a deferred write after every
check.

12 Timing
=========

Synthesis of the one-lane RTL (LANES = 1 with the return register) at
694 ps, with the project's synthesis script and the log's constraints, gave
31,548 cells (48 of them macros), 6,817 flip-flops, 26 clock gates and
3,517 um2 of standard cells in run 74. Its estimate of the layout meets
the clock, with +0.3 ps on its worst path.

Run 74 placed and routed it with no router violation, setup +2.9 ps and
hold +5.4 ps on extracted wires (*Log, routing at 694 ps*, section 9). The
earlier trial of the same two changes (run 59, on the RTL and flow of
commit c0bc938) differed in its fences, which left the lane queues at
the lane pins, and in the last register of the return flags, which stood
in the control. It
routed with no router violation and missed setup by 74.7 ps on extracted
wires at 617 ends, among them 224 lane queue registers at -67.5 ps, and by
93.3 ps at 666 ps (*Log, routing at 694 ps*, section 8).

The paths expected to be critical in layout are given in the following
table, with their ends and what crosses the log.

====================================================  =============================================
Path                                                  Note
====================================================  =============================================
``req_pos`` pins to the lane's queue (cycle 1)        the queues stand at the centre, so the wire
                                                      crosses half the log within the 70% of the
                                                      period that the log keeps
queue's hold register to the ``req_hold`` pin         the same wire the other way, within the 62%
                                                      of the period that the log keeps
queue front, arbiter copy in S0 or S3, row select,    the fronts sit at the centre, so up to 250 um
macro address (cycle 2)                               of wire come before the macro; setup 55 ps
queue front, arbiter copy in H, shared-read grant,    central, longest logic of the design
queue entry select (cycle 2)
macro read, bank select, far group's lane register    macro access 218 ps, then the 8:1 select
(cycle 3)
far group's lane register to its return register      about half the log; about 2,250 bits at each
in the centre (cycle 4)                               cut at two lanes, 1,130 at one
return register to the lane's pins (cycle 5)          from the centre to the log's edge within the
                                                      70% of the period that the log keeps
table macro, 8:1 select, bypass, merge, table write   macro access 218 ps, then a few levels
data (cycle 3)
header macro, key and lap compare, header write       macro access 218 ps, then the 17-bit compare
enable, address select and the stage's read pointer   and one gate before the select or register
(check cycle)
chain pointer, 24:1 entry select, stage register      a registered pointer and one select
====================================================  =============================================

The return registers of the far groups, the header's return registers and
the return flags stand at the centre (*Floorplan*, section 3), so a
return crosses at most about half the log in each of its two cycles,
against up to 600 um in one cycle without the return register.
