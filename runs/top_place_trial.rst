First placed top
================

The top was synthesized with the bank as a black box, floorplanned from the
placed bank's abstract (152.55 x 111.78 um at five ways), placed and globally
routed at commit ca6c466 with ``make top-route`` (17 min 41 s, most of it in
placement repair).

==============================  ===================
Figure                          Value
==============================  ===================
die                             640.44 x 281.88 um
spine height                    54.0 um
channels between banks          8.6 to 8.7 um
cells after placement           50,855
SLVT share                      6.6%
setup WNS after placement       -640.1 ps
setup WNS after global route    -659 ps
TNS after global route          -1,585 ns
failing endpoints               3,850
global-route overflow           0 on every layer
==============================  ===================

The worst paths, from the placement report::

    u_arbiter.window ... -> g_launch[4].u_launch.slot_region[4]        -640
    u_arbiter.window ... -> u_probe_merge.g_context[0].u_context.q[13] -598
    answer_probe[22]     -> u_inv_arbiter.u_queue.entry[1592]         -513
    res3_ready           -> res3_status[20]                           -176

The misses are logic depth in the top RTL, not wire. The arbiter adds up the
hold window and compares it with each bank's fill report in the same cycle
as the grant, the slot select and the launch-register muxes, about 45 stages
in all. The probe merge completes a message and writes it into the output
queue in one cycle. The wire hops themselves meet timing: launch registers
to ``u_bank7`` at +605 ps, the verdict broadcast to ``u_bank3`` at +270 ps,
and ``u_bank0``'s results to the result port registers at +391 ps. The fix
is in the RTL: the hold decision is registered a cycle earlier, and the
completed message is registered before the queue write.

The spine held at global route (design review R7). At the designed cut, in
the channel east of banks 0 and 4, 1,298 nets cross, 52% of the M4 tracks
and 28% of M6 in use. The busiest cut is in the middle of bank 1 (1,526
nets, 52% and 50%), because the placer spread the west-end logic over the
first 300 um. No clock tree, hold repair or detailed route had run.

.. image:: img/top_place_groute.png
   :width: 720

.. image:: img/top_congestion_groute.png
   :width: 720

In the congestion map only the spine's colours mean anything: the banks
show as full because the top has no routing resources over them below M7.
