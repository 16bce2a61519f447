===================================
Spoonsful-CFE protocol models
===================================

1 Models
========

The log's append and clear rules and the lanes' request, return, credit
and lap rules are checked with two Murphi models, run by Rumur. The message
model (``model/murphi/cfe_messages.m``) treats every transfer between the
log, the lanes, the reader and the egress scheduler as one atomic step, in
any order. The log pipeline model (``model/murphi/cfe_log_pipeline.m``)
steps the log's append, table, clear and lane-read pipelines one clock
cycle at a time, with the cycle schedule of the *Spoonsful-CFE log
partition* specification. A message that a state does not expect is an
assertion failure in both.

``make model`` runs ``model/murphi/run.sh``, which generates each verifier
with four threads, compiles it with ``gcc -O2 -mcx16``, runs it with a
limit of 300 s in ``build/murphi/`` and fails on any error, time-out or
missing result. The root Makefile includes ``model/murphi/model.mk``. The
target is not part of CI. The results are given in the following table,
from the run described in section 5.

==================  ===========  ==========  =====  ======
Model               States       Rules       Time   Result
==================  ===========  ==========  =====  ======
cfe_messages        12,579,684   68,652,049  188 s  pass
cfe_log_pipeline    21,624,925   83,456,587  183 s  pass
==================  ===========  ==========  =====  ======

Fields that carry no meaning in a state (a free queue entry, a stage with
no update, the cursors of a lapped or disabled subscriber, a stale
request's position) are left undefined, so that they do not multiply the
states.

2 Message model
===============

2.1 Contents
------------

The log holds one header per slot (valid, key and position), the
latest-slot table, the write position and the head. An append is two
steps: slot assignment, which advances the write position, and the bank
write, which sets the header, updates the table, queues the clear of the
key's previous entry and advances the head. A clear is two steps, the
header read with its key and lap compare and the header write.

Each lane has a request queue with a hold, and a list of the requests in
flight with their subscriber and position. Lane l serves the subscribers s
with s mod 2 = l. The log grants the oldest request of either lane in any
order, compares its position with the write position, and returns the
header read. The lane handles returns in order. The reader keeps for each
subscriber the enable, the issue cursor, the send cursor, the credit count
and a marker-pending flag. The egress scheduler holds every record and
marker until it returns a credit for it.

2.2 Sizes
---------

Every size is the smallest at which two requests meet on one resource, as
the following table gives.

=======================  =====  ============================================
Item                     Size   Reason
=======================  =====  ============================================
slots and banks          2      one slot a bank, so a lap takes two appends
lap bits                 2      positions 0 to 7
keys                     2      a clear needs a repeated key, a skip an
                                unmapped one (subscriber 1 maps key 0 only)
lanes                    2      both lanes' oldest requests on one bank
subscribers              2      one a lane
requests in flight       2      a lane with returns behind a restart
request queue            1      the hold is raised with one in flight
credit limit             1      every record exhausts the credit
clear queue              1      appends wait while it is full
=======================  =====  ============================================

2.3 What it leaves out
----------------------

The model has no cycles, so latencies, the per-cycle order of appends,
clears and lanes at a bank port, and the clear queue depth are left to the
pipeline model. The request queue has one entry and not three. There is one
subscriber per lane, so the round-robin pick among a lane's subscribers is
not modelled. Only subscriber 1 is disabled and enabled, interest-map rows
are never written, and credit limits never change. Record contents are
represented by the header's position, since an entry is written by one
append.

A request in the real log is granted within a few cycles, far fewer than
the 30,000 appends that would alias its lap bits. The model has only 8
positions, so it stops appends while a request in flight is three
positions behind the write position, instead of counting cycles.

2.4 Properties
--------------

The properties are given in the following table.

===================================  ==========================================
Property                             Checked as
===================================  ==========================================
one lane per subscriber              a lane serves only its own subscribers
one append per slot at a time        at most one append between slot
                                     assignment and bank write
data                                 an unlapped return holds the entry of the
                                     position requested
in-order returns                     a current return's position equals the
                                     subscriber's send cursor
record order                         each record's position is above the last
                                     one sent
marker order                         a marker's position is at least the last
                                     position sent plus one, and no record
                                     follows before the marker of a lap
one marker per lap                   a lapped return is only taken for a
                                     position whose slot was reassigned, and a
                                     marker pending blocks further laps
clears                               a clear writes only the entry that it
                                     read, never the newest entry of its key
outstanding                          credit plus records held by the egress
                                     equals the limit, and no credit return
                                     raises the count above it
window                               requests in flight equal those queued
                                     plus those returned
deadlock                             some rule is always enabled
progress                             from every state, each enabled subscriber
                                     with credit can reach the head
===================================  ==========================================

The progress property is Rumur's ``liveness``, which asks that a state in
which it holds is reachable from every state. It does not show that every
schedule reaches one.

3 Log pipeline model
====================

3.1 Contents
------------

One rule is one clock cycle, with a choice of an update strobe (any key, at
least two cycles after the last) and a new lane request at one to four
positions behind the reader's head register. Each cycle performs, in
order:

- the bank write of the update in cycle 3, with the table word from the
  macro's registered read or from the bypass register, the merge, the
  table write and the clear candidate (kept when the write position is at
  most SLOTS ahead of the old position);
- each bank's header compare of the entry read in the cycle before, with
  the write in that cycle on a match, or one cycle later when an append
  takes the bank, with the match cancelled when that append wrote the
  clear's own slot;
- the read of the older entry of the bank's two-entry stage when the
  bank has no append or clear write in the cycle, so that a compare that
  misses is followed by the next read in the same cycle, and the drop of
  an older staged entry that has expired;
- the move of each chain's oldest entry into its bank's stage when the
  stage was not full at the start of the cycle, or its departure without
  a bank access when it has expired;
- the lane grant when no append or clear uses the bank and the clears do
  not hold it, with the lapped compare against the write position;
- the candidate's entry into the shared clear queue in cycle 4, and the
  expiry of waiting and staged clears when a slot is assigned.

The head is loaded with the bank write and the readers register it a cycle
later.

3.2 Sizes
---------

The sizes are given in the following table. The rules are those of the
full design.

=================  =====  ===========================================
Item               Size   Full design
=================  =====  ===========================================
slots              4      2,048
banks              2      8
lap bits           2      4
keys               3      4,096 (keys 0 and 1 share a table word)
clear queue        4      24
stage              2      2 a bank
lanes              1      8, one request granted at a time
=================  =====  ===========================================

3.3 What it leaves out
----------------------

The lane request register and queue are not modelled. A request waits at
its bank from the cycle after it is chosen, one cycle earlier than the
design allows, and only one lane competes. The clears hold a bank from the
lane while a compare is due, while a write waits behind an append and
while the stage holds an entry that has not expired. The design's busy
register also holds the bank in the cycle after an entry is staged and
after every check that meets an append, so the model grants the lane in
some cycles that the design does not. The return path, the crossbar
and the readers are not modelled. The clear queue has no ``upd_ready``
throttle. Reset and the table clear after it are outside the model, which
starts from an empty log and table.

3.4 Properties
--------------

The properties are given in the following table.

===========================================  =================================
Property                                     Checked as
===========================================  =================================
a clear never invalidates the newest entry   assertion at every header write
of its key
a clear writes only the entry that it read   key and lap of the header written
unlapped lane reads                          the header read has the lap of
                                             the position requested
one valid entry per key after the clears     with no update in cycles 1 to 4,
drain                                        an empty queue and no clear in
                                             progress, every valid header is
                                             the newest entry of its key
newest entry valid                           the newest entry of each key
                                             still in the log is valid
bypass word                                  the word used for the merge, from
                                             the macro or the bypass register,
                                             equals the table's contents
table port                                   no read and write in one cycle
bank ports                                   a clear read never meets an append
                                             or another clear on its bank, no
                                             clear write is deferred twice, a
                                             clear read comes only while no
                                             compare is due, and every clear
                                             access falls in a cycle that the
                                             clears hold
clear queue                                  never written when full
===========================================  =================================

At this size the clear queue holds at most one entry and each stage at
most one. With a one-entry queue the model explored the same 21,624,925
states as with four, and an invariant that no stage holds two entries
passed. The second stage entry, which takes the next clear while a write
or an append holds the bank, is reached only with ``HOLD_READS`` set to 1,
which lets any cycle in which no lane request waits hold back the clears'
header reads. That variant fills the stages (the same invariant fails
after 19,294 states) and passes every property of the table (section 5).
This shows that the stage, defer and expiry rules drain a bank's clears as
fast as two banks and three keys can queue them. It does not bound the
queue at full size, where 256 keys can have their latest entry in one
bank and any number of keys can alias into it. That bound rests on the
derivation in the *Spoonsful-CFE log partition* specification and on the
bank-burst run of the testbench.

4 Rules decided by the models
=============================

The following rules were left open by the plan, or were changed after a
model showed a fault. Each is stated once here and belongs in the
specification named.

=========================  ===================================================
Item                       Rule
=========================  ===================================================
clear expiry               A waiting clear expires when its slot is assigned
                           again (11-bit slot compare at every assignment),
                           not when the write position passes it by 2,049
                           modulo 32,768. A clear candidate whose slot is the
                           slot just assigned to its own update is dropped.
                           This replaces the position compare of the log
                           partition specification, section 5.1.
credit through enable      The outstanding count is kept through disable and
                           enable. Loading the count from the limit on an
                           enable lets a subscriber exceed its limit.
next clear of a bank       A bank reads its next staged clear in the check
                           cycle when the header does not match, and in the
                           cycle after the header write when it does, which
                           is the cycle after the deferred write when an
                           append took the check cycle.
staged clear expiry        A staged clear expires like a queued one when its
                           slot is assigned again, and leaves the stage
                           without a bank access. Without that, a clear of q
                           held in the stage read the next update of its key
                           at slot q with the lap of q and cleared it.
stale requests             Requests in flight of a restarted subscriber are
                           marked stale, and a stale return is dropped with
                           no effect, however many restarts follow.
lapped compare             The compare against the write position is kept.
                           With the head loaded with the bank write, as the
                           log partition specification now has it, a compare
                           against the head also passed the pipeline model,
                           so the write position is the safer of two correct
                           choices.
marker position            The head in the cycle in which the marker is sent,
                           which is always at least the last position sent
                           plus one.
=========================  ===================================================

5 Runs and counterexamples
==========================

Every figure in this document comes from ``model/murphi/run.sh`` or from
the same verifier with one constant changed or one invariant added,
generated with four threads on the project's build machine unless the
table says otherwise. The variant runs are given in the
following table.

=================================  ==========  =====  ============================
Variant                            States      Time   Result
=================================  ==========  =====  ============================
messages, credit loaded on enable  332         0 s    fails, credit above limit
messages, clear dropped only       1,991,858   12 s   fails, newest entry cleared
between its read and its write                        (same-slot case)
pipeline, clear expiry by          3,747,445   30 s   fails, newest entry cleared
position
pipeline, lapped compare against   21,624,925  208 s  passes
the head
pipeline, one-entry clear queue    21,624,925  167 s  passes
pipeline, two-entry clear queue    21,624,925  177 s  passes
pipeline, no expiry of staged      3,824,394   28 s   fails, newest entry cleared
clears                                                (staged case)
pipeline, header reads held back   62,440,453  420 s  passes (12 threads, limit
while no lane request waits                           of 1,500 s)
(``HOLD_READS`` 1)
=================================  ==========  =====  ============================

Each counterexample, including those that were faults of a model's own
checks, is written as a directed test in ``tests/cases/``, as the following
table gives.

=========================================  ====================================
Counterexample                             Test
=========================================  ====================================
re-enable restores credit with a record    ``reenable_keeps_credit.txt``
outstanding
clear of q after an update of the same     ``clear_same_slot_lap_alias.txt``
key lands in slot q with the lap of q
clear of q waiting while the next update   ``clear_queued_lap_alias.txt``
of its key lands in slot q
marker as first output failed the order    ``marker_first_output.txt``
check (fault of the check)
record read unlapped and sent after its    ``record_after_slot_reused.txt``
slot was reused (fault of the check)
newest entry of a key that had left the    ``hot_key_over_a_lap.txt``
log (fault of the check)
one-entry clear queue overflows (model      ``clear_queue_two_banks.txt``
without the stage)
clear of q held in the stage while the     none yet
next update of its key lands in slot q
=========================================  ====================================

The clear expiry case is a fault of the rule as the log partition
specification states it. Key K is written at q, no update of K follows for
32,767 positions, and K is written at q + 32,767 and again at q + 32,768.
The table entry still holds q, the write position is within 2,048 of q
modulo 32,768, so the clear of q is kept and never expires. The update at
q + 32,768 lands in slot q with the lap bits of q, and the clear reads it,
finds key and lap equal and clears K's newest entry. When K is written
once at q + 32,768 the update's own clear does the same. Both failed in
the models with the position compare and passed with the slot compare of
section 4.

The staged case is the queued one with the clear of q moved into its
bank's stage in the cycle in which slot q is assigned, so that it reads
the slot after the append. It has no directed test in ``tests/cases/``,
and no run of the testbench reaches it.
