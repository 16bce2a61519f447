=============================
Spoonsful-CFE log partition
=============================

1 Design
========

The log partition ``cfe_log`` appends every book update to a circular log
of 2,048 slots, clears the valid flag of the key's previous entry, and
serves the eight lanes of the four readers from eight single-port banks.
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
``cfe_log``             reset register, unit connections, partition assertions
``cfe_log_control``     input strobe, write position, head, lapped compare, return
                        valid and lapped flags
``cfe_log_queue``       three-entry request queue and hold of one lane, 8 instances
``cfe_log_arbiter``     bank arbiter with round-robin pointers and shared reads,
                        one copy in each group
``cfe_log_table``       latest-slot table, merge, bypass register, clear after reset,
                        clear candidate
``cfe_log_clear``       24-entry clear queue, header read-modify-write of each bank
``cfe_log_header``      group H: key and seq input register, eight header macros, its
                        arbiter copy, which also pops the queues, lane outputs
``cfe_log_slice``       group Sk: record level input register, eight record macros,
                        its arbiter copy, lane outputs, 4 instances
======================  =============================================================

The ports are given in the following table. L is the lane, 0 to 7, and
lane l of reader r is lane 2r+l.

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

Every output comes straight from a flip-flop, except ``scan_out``.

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
type, key and seq from group H, and the lapped and return-valid flags from
the control unit, 563 bits in all. It carries no position, because every
lane's returns come back in request order.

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
still equals the position being written, and the table and header take the
position and lap from it. A read of the new entry needs a grant in cycle 7
or later, which comes after the bank write at the end of cycle 3.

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
the next index write. The half that held K's old entry, if present, is
loaded into the clear candidate register with K.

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

A clear candidate {P, K} is kept when the write position W is at most 2,048
ahead of P (W − P ≤ 2,048, 15-bit modular). Otherwise slot P has already
been given a new position and the clear is dropped without a bank access.
Kept clears wait in a ring of 24 entries, each with valid, position and
key. Each bank takes its own oldest entry, which is the first valid entry
of that bank from the ring's tail, independently of the other banks, so
several banks can start a clear in one cycle.

The tail moves past one invalid entry a cycle and the count of used
entries is the span from tail to write index. A register that trails W by
2,049 marks each waiting entry in the cycle in which its slot has been
reassigned, and that entry is then dropped without a bank access.

``upd_ready`` falls when more than 21 entries would be in use. Strobes
already taken or promised can still add three clears, so 24 entries never
overflow. If the queue fills that far, the input stops until the clears
drain, and no clear is lost.

5.2 Header read-modify-write
----------------------------

A bank starts a clear in cycle n+1 when it had an entry waiting in cycle n,
no clear read or deferred write of its own in cycle n, and no append write
in cycle n+1, which is known in cycle n from the slot being assigned. The
entry moves to the bank's in-flight register (row, lap and key) and leaves
the queue. The steps are given in the following table.

=====  =============================================================================
Cycle  Step
=====  =============================================================================
n      start decided, entry loaded into the in-flight register
n+1    header read at the in-flight row
n+2    write cycle: the header is written with valid 0 when its valid bit is set and
       its key and lap equal the in-flight key and lap, else the bank only reads
=====  =============================================================================

When an append takes the bank in cycle n+2, the match is computed from the
read data in that cycle and kept, and the write moves to cycle n+3. The
kept match is cancelled when that append wrote the clear's own row, which
is the case of an append landing on slot P between the clear's read and
its write. Appends to one bank are at least 16 cycles apart, so the write
is never deferred twice. A bank can start its next clear in the cycle of
the write, so one bank does one clear every two cycles.

A clear never invalidates a newer entry: a newer entry at slot P has
another lap (or a later slot reassignment dropped the clear), and a newer
entry of K elsewhere has another position.

5.3 Queue depth
---------------

The worst burst is derived as follows. Slots 0 to 2,047 hold distinct keys,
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
every 16 updates: 292 / 16 = 18.3 entries at the end of the burst. With
the entry in flight and one invalid entry not yet passed by the tail, at
most 21 are in use, so ``upd_ready`` stays high and the input keeps its
full rate. Any update of another key in a 16-cycle window brings that
window's arrivals to 7 or fewer, so mixing does not make the burst worse.
After the burst the queue drains at 7.5 clears every 16 cycles, and lanes
that read bank 3 wait until it is empty, because clears go before lanes.

The testbench's bank-burst run (``+test=clear_race``) sends a burst of 256
bank-3 updates and measures the input rate during it.

6 Lane path
===========

6.1 Request queues and hold
---------------------------

Each lane has a queue of three positions. The request on ``req_valid`` in
a cycle is written at the end of it, and only the oldest entry, the front,
competes for its bank. A granted front leaves at the end of its grant
cycle. ``req_hold`` is a register. A lane may load a new request into its
request register at the end of any cycle in which ``req_hold`` is low, and
that request reaches the queue in the next cycle. The hold is therefore
set when, after the current cycle, two entries are used and the hold was
low (a request may still be on its way), or all three are used. A request
loaded while the hold was low is never dropped, and a lane that is granted
every cycle can request every cycle.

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
       in all five macros; lapped compare against W registered with the grant
3      macro read data; each group selects the granted bank for the lane and loads its
       output register; ``ret_valid`` and ``ret_lapped`` loaded
4      ``ret_*`` driven; reader's lane input register loaded
=====  ================================================================================

A request that waits for its bank is returned that many cycles later, and
every lane's returns keep their request order, because only the front
competes and the path from grant to return is fixed at two cycles.

6.3 Lapped compare
------------------

A read of position c is lapped when W − c > 2,048 (15-bit modular), with W
taken in the grant cycle. A read granted in cycle 2 of an append reads the
slot before the bank write and compares against W before it advances. In
cycle 3 the append holds the bank. From cycle 4 on W has advanced, so a
read of the slot's old position is reported lapped. A slot being written
is therefore never returned as its old entry without the lapped flag.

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

Among the lane fronts that name a free bank, one wins round-robin from the
lane after the bank's last winner. Every other lane whose front names the
same slot as the winner takes the same read, since the groups can steer one
bank to several lanes. The winner's pointer alone moves.

Group H and each record group hold their own copy of the arbiter, fed by
the same registered queue fronts, append slot and clear accesses, so all
five make the same grants without grant wires along the log. Assertion
``a_arbiter_copies_agree`` compares the copies of H and S0. Synthesis must
keep the copies' registers apart.

8 Conflicts
===========

Where two requests can meet on one bank or slot in one cycle, the outcome
is fixed as the following table gives.

=============================================  ==============================================
Meeting                                        Outcome
=============================================  ==============================================
append and clear on one bank                   append first; a clear does not start when an
                                               append takes the bank in the next cycle, and
                                               a write already due waits one cycle
append on the slot of a clear between its      clear write dropped, the new entry stays valid
read and its write
clear whose slot was reassigned while it       dropped without a bank access
waited
append or clear against a lane read            lane waits in its queue, not lost
lanes on one bank, different slots             round-robin, one lane a cycle
lanes on one bank, one slot                    one read, returned to all of them
lane read of a slot being appended             reported lapped (section 6.3)
same key in two updates two cycles apart       bypass word used, the second clear targets
                                               the first update's position
several banks with clears waiting              each starts its own oldest, in parallel
clears of one bank                             oldest first, one every two cycles
=============================================  ==============================================

9 Reset
=======

The log registers ``rst_n`` once and uses the registered signal as a
synchronous reset on every flip-flop. Clock gates are enabled during
reset, so gated registers take their reset value too. If ``rst_n`` is first
seen low at an edge, every flip-flop holds its reset value from the next
edge on, and ``upd_ready``, ``req_hold`` and ``ret_valid`` are low. Macro
contents survive reset. Positions restart at 0, the table is cleared as
section 4 gives, and the clear queue and lane queues are empty.

10 Registers
============

The flip-flops per unit are given in the following table, counted from
the registers that the trial synthesis of section 12 kept.

======================  ==========  ===============================================
Unit                    Flip-flops  Main groups
======================  ==========  ===============================================
record group, each      1,220       lane outputs 1,024, record level 128, select
                                    32, pointers 24, append slot 12
header group            492         lane outputs 392, key and seq 44, select 32,
                                    pointers 24
clear queue             958         entries 672, in-flight 192, expiry 39, bank
                                    state 40, ring pointers 15
table                   82          bypass 44, candidate 28, clear 9, match 1
control                 65          positions 30, return flags 32, strobe 3
lane queue, each        49          entries 45, fill 3, hold 1
reset                   1
total                   6,870
======================  ==========  ===============================================

Clock gates, with their test enable on ``scan_en`` and also enabled by
reset, cover every register group of 32 bits or more that has a load
enable: the record level of each group and the key and seq in H (on the
strobe), each lane's output register in every group (on its grant of the
cycle before), and the bypass register (on the table write), 46 gates in
all.

11 Assertions
=============

The RTL carries concurrent assertions, disabled during reset, for the
rules of the following table.

==============================  ====================================================================
Assertion                       Rule
==============================  ====================================================================
``a_uncontended_latency``       a request that enters an empty queue and is alone on a free bank is
                                returned three cycles after it is on ``req_valid``
``a_return_order``              ``ret_valid`` follows each grant by exactly two cycles
``a_grant_at_front``            only a queue front is granted
``a_queue_overflow``            no request arrives at a full queue that is not popped
``a_empty_push_front``          a request into an empty queue is the front in the next cycle
``a_append_latency``            the head moves to the new position three cycles after the strobe
``a_strobe_promised``           a strobe comes two cycles after ``upd_ready`` was high
``a_strobe_spacing``            strobes are at least two cycles apart
``a_table_write_follows``,      every index read is followed by its write in the next cycle
``a_table_write_after_read``
``a_bypass_word``               a bypass hit's word equals the macro's word
``a_table_one_access``,         the table sees one access a cycle
``a_table_clear_alone``
``a_clear_queue_room``,         no clear arrives at a full queue or on a used entry
``a_insert_free``
``a_expiry_position``,          the expiry register trails W by 2,049 and marks exactly the
``a_expire_flag``               matching entries
``a_clear_not_append``,         a clear never uses a bank in an append cycle, and a deferred write
``a_deferred_by_append``        is deferred by an append
``a_one_winner``,               one winner for a bank that has requests and a free port, none for a
``a_bank_served``,              busy bank
``a_busy_bank_idle``
``a_winner_granted``            every winner is granted
``a_arbiter_copies_agree``      groups H and S0 grant the same lanes
==============================  ====================================================================

12 Timing
=========

Trial synthesis of commit 37f634f at 694 ps, with the project's synthesis
script and the log's constraints, gave 45,120 cells (48 of them macros),
6,870 flip-flops, 46 clock gates and 6,190 um2 of standard cells, and met
the clock by its estimate of the layout. The same run with the period set
to 594 ps met every internal path by that estimate and missed only on the
``head`` output budget, which depends on the constraints alone. So the
logic leaves about 100 ps a cycle for the wires that the estimate does not
see. These figures are estimates, since the macros have a typical view
only and the estimate does not place the groups 600 um apart.

The paths expected to be critical in layout are given in the following
table, with their ends and what crosses the log.

====================================================  =============================================
Path                                                  Note
====================================================  =============================================
queue front, arbiter copy in S0 or S3, row select,    the fronts sit at the centre, so up to 250 um
macro address and chip enable (cycle 2)               of wire precede the arbiter; macro setup 55 ps
queue front, arbiter copy in H, shared-read grant,    central, longest logic of the design
queue entry select (cycle 2)
group output register to the far reader (cycle 4)     up to 600 um, closed at 666 ps on M6 with
                                                      strong repeaters; 2,250 bits in one band
table macro, 8:1 select, bypass, merge, table write   macro access 218 ps, then a few levels
data (cycle 3)
header macro, key and lap compare, header write       macro access 218 ps, then a 17-bit compare
enable (clear write cycle)
queue entry, expiry mark, oldest-of-bank pick,        a 24-entry rotating priority and a 24:1
in-flight register                                    select
====================================================  =============================================

The macro outputs feed only short paths inside their group (the lane
select, about three levels), so a later clock at the record macros can
move margin from cycle 3 to the address path of cycle 2 if the layout
needs it.
