=================================
Failing paths at first placement
=================================

The partitions were placed at 694 ps, with scan flip-flops, the RTL's
clock gates, 5% derates and 21 ps of setup uncertainty, on ideal clocks.
The target for this stage is a worst slack no worse than -35 ps, so that
the clock tree and routing can close. The following table gives the
figures of each run.

==========  ========  =======  ========  =========================
Level       RTL       WNS      TNS       Failing endpoints, worst
==========  ========  =======  ========  =========================
cfe_log     3a58afc   -35.3    -3,621    queue to bank address
cfe_log     383f2e3   -49.9    -6,355    queue to slice select
cfe_reader  d59a633   -75.4    -29,318   head to restart count
cfe_reader  a490593   0.2      0         none
==========  ========  =======  ========  =========================

1. Log
======

The log misses in four groups of paths, each from a register at the
centre to a register or macro pin in a slice group, or inside the clear
queue:

=====================================================  =======================================  =======
Start                                                  End                                      Slack
=====================================================  =======================================  =======
``g_queue[0].u_queue.filled[0]``                       ``g_slice[2].u_slice.select_valid[2]``   -49.9
``g_queue[4].u_queue.entry[0][0]``                     ``u_control.granted_lapped[4]``          -35.1
``g_queue[*]`` head entry                              ``g_slice[0..3]`` bank macro
                                                       ``addr_in``, ``ce_in``                   -34.2
``u_clear.tail_index``, ``u_clear.entry_position``     ``u_clear.flight_key``                   -30.8
``g_slice[*].u_slice.g_lane[*].lane_q``                ``ret_record`` (far group to far edge)   -30.7
=====================================================  =======================================  =======

The first three run from a lane queue's head through the per-group
arbiter to the slice groups, which stand up to 250 um from the centre: in
the worst path about half the period is logic and the rest a chain of
repeaters. A register copy of each queue's head entry per slice group, or
a register between grant and bank address, would take the wire out of the
logic cycle. The clear queue's select of an entry by index is deep logic
alone. The returns from the far group to the far edge (S3 to the west
lanes) use their 70% share up on wire.

2. Reader
=========

On the first reader RTL the lapped compare of each subscriber's cursor
with ``head`` (a ripple of full adders) fed the restart count in the same
cycle, and the map macro's read (240 ps clock to output) fed the credit
count. RTL 37f634f and later took the map bit off those paths, and the
reader now meets 694 ps at placement with 0.2 ps to spare.
