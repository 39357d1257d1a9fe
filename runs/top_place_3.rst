Top placed with the grant path cut down
=======================================

Record top_place_2 ended at -57.3 ps, every failing endpoint on the grant
from the arbiter to the port stages. The RTL change of commit c029d0d takes
the grant out of the port stages' load enables and ready: the port stage
now sees only whether the decode register is free, the skid loads on every
accept behind a valid head, and the arbiter reads its own copies of the
decode register's valid bit and of the hold window's newest bit. The bench
traces of all twelve runs are the same cycle for cycle as before the change.

The top was placed with ``make top-place top-budgets`` at commit c029d0d,
with views of the bank of record bank_route_3 (SLVT clock tree, routed, with
its SPEF), 4 threads. Synthesis gave 48,193 cells (48,000 before), global
placement took 308 s and placement with repair 257 s.

=================================  ==============  ==============
Figure                             top-place-2     top-place-3
=================================  ==============  ==============
setup WNS at SS, ideal clocks      -57.3 ps        +4.2 ps
TNS                                -0.619 ns       0
failing endpoints                  22              0
cells after placement              51,839          51,941
SLVT share                         4.7%            4.4%
=================================  ==============  ==============

The worst paths are now ordinary decode paths to the decode register, not
the grant::

    g_port[1].u_decode.in_pool/D           937.03  932.88   4.16
    g_port[3].u_decode.host[0]/D           933.04  928.32   4.72
    g_port[2].u_decode.in_pool/D           936.56  931.48   5.08
    g_port[3].u_decode.offset[2]/D         932.68  927.22   5.46

The first starts at the port's address register and runs through the range
decoders' compare and a chain of OR gates to the in-pool flag.

The bank port budgets (constraints of the bank, record top_place_2) hold
against this placement with at least 10 ps to spare:

==================================================  ===========  ==========  ========  ======
Pins                                                late, SS     early, FF   budget    spare
                                                    (ps)         (ps)        max       (ps)
==================================================  ===========  ==========  ========  ======
slot_valid, slot_kind, slot_probe                   379.1        42.2        400       20.9
slot_port, slot_opcode, slot_shared                 625.9        68.6        660       34.1
slot_host, slot_region, slot_block, slot_partition  786.3        83.6        840       53.7
verdict_valid, verdict_probe, verdict_grant         544.3        65.1        580       35.7
evict_credit                                        401.1        36.2        440       38.9
inject_*                                            486.5        41.8        550       63.5
rst_n                                               530.9        146.0       560       29.1
scan_in (func)                                      517.7        62.1        560       42.3
result_*                                            714.5        --          790       75.5
verdict_out_*                                       490.7        --          650       159.3
table_rdata*                                        565.4        --          690       124.6
ret_*                                               361.6        --          420       58.4
error_*, corrected_valid, inject_done               382.6        --          440       57.4
fill_*                                              239.9        --          250       10.1
scan_out (func)                                     602.4        --          630       27.6
==================================================  ===========  ==========  ========  ======

Three groups (``slot_valid``, ``fill_*`` and ``scan_out``) keep less than
the 30 ps allowed for skew, so the clock tree's skew between the top's
registers and the banks decides them; flat timing judges those paths.

.. image:: img/top_place_3.png
   :width: 720
