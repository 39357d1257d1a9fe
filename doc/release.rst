Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``. Its databases, views and figures
come from run record ``clean_run_4``: ``make signoff TOP_THREADS=8
SIGNOFF_ARGS=--record`` on a build folder that started empty at d15217b.
The end of a working session stopped it in the top's detailed route, and
the mend stage failed once on a fault of its own budget pass, corrected at
2c7e012; the run was started again on the same build folder each time, and
the mend stage and every step after it ran at 2c7e012. Every stage that
ran earlier has inputs of the same content at 2c7e012. The tagged commit
adds only documents, run records and the sign-off record file to 2c7e012.

Signed off
----------

Both levels pass the sign-off command, with nothing on the pending list:

=========  ===============================================  =======================
Level      Run                                              Verdict
=========  ===============================================  =======================
gfd_bank   ``signoff run signoff/gfd_bank.toml --record``   SIGNOFF PASS, 28 checks
gfd_bank   ``signoff run signoff/gfd_bank.toml --release``  SIGNOFF PASS, 29 checks
gfd_top    ``signoff run signoff/gfd_top.toml --record``    SIGNOFF PASS, 29 checks
gfd_top    ``signoff run signoff/gfd_top.toml --release``   SIGNOFF PASS, 30 checks
=========  ===============================================  =======================

The release runs include the comparison with ``runs/signoff.csv``, which
the ``--record`` runs wrote. Not applicable at both levels: frozen (nothing
is frozen), antenna (the kit has no antenna rules), rebuilt (no committed
view), faults (none listed); at the bank also levels (it holds no
partition).

Every step of ``make signoff`` passes on the same databases::

    signoff: views=pass scan=pass reset-apb=pass fourstate=pass flat=pass clock-tree=pass targets=pass gfd_bank=pass gfd_top=pass

The main figures (record clean_run_4):

====================================  ==========================================
Figure                                Measured
====================================  ==========================================
setup at SS, sign-off                 bank +10.5 ps, top +21.1 ps
hold at FF, sign-off                  bank +5.0 ps, top +9.2 ps
flat setup at SS                      +19.1 ps in the banks, +18.9 ps in the top,
                                      +40.5 ps top to bank, +121.4 ps bank to top
flat hold at FF                       +3.6 ps in the banks, +9.2 ps in the top
flat budget table                     every pin of the eight copies within its
                                      budget, smallest margin 10.6 ps
clock insertion and skew, flat        547.6 ps and 85.5 ps at SS, 385.0 ps and
                                      65.5 ps at FF
clock-pin slew at TT                  bank 51.5 ps, top 49.0 ps
port skew on ``clk`` at SS            bank 20.0 ps, top 24.1 ps
IR drop                               bank 0.26% VDD, 0.30% VSS; top 1.56% VDD,
                                      1.22% VSS
outline                               bank 17,052 um2, top 180,527 um2
cells at final                        bank 27,274, top 57,198
====================================  ==========================================

Limits of the release
---------------------

``signoff/pending`` is empty, since no check fails. These are the limits
that the verdicts do not show, each with its figure and cause:

- The SRAMs have a typical timing view only, used at every corner with a
  10% derate, and their power is only what their Liberty states. Every SS
  and FF figure of either level, the power and the IR drop rest on it, and
  are estimates to that extent.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- Sign-off ran the design rule deck on 377 of the top's 1,885 windows and
  39 of the bank's 192, drawn by the tool; other draws (``--seed``) were not
  run for this release.
- In this release an APB reset alone is handled as the interface
  specification requires only while ``clk`` runs above about 850 MHz with
  ``pclk`` at 100 MHz: a grant-table read that the reset drops is still
  acknowledged, and with a slower ``clk`` that acknowledge completes the
  next transfer. The RTL after the release (commit 0350f0c) mends it, and no
  release of that RTL is made yet.
- The sustained workload of this release's bench used a fixed bank
  rotation, on which the block gives 4,000 requests per 1,000 cycles. With
  the four ports on four different banks drawn at random every cycle and one
  read for ownership every fifth cycle the RTL after the release, whose
  arbiter and banks are this release's, gives 3,844 to 3,874 (plan,
  Throughput), short of the 4,000 of the requirements. The release itself
  was not run on that load.
- Two mutants of the top survive the bench (23 and 96); ``make
  mutant-proofs`` proves each equal to the RTL.
- The top's timing models give the ``clk`` clock-tree path's minimum above
  its maximum (integration notes, section Views); the cause is not traced.
  The abstracts carry no antenna data.
- The integration notes were measured on clean_run_3's databases, not on
  this release's. The release's own figures are in the table above and in
  clean_run_4.
- The run that made the release was started three times on one build
  folder, and a whole run takes longer than one working session on this
  machine. The bank's clock-tree stage gave a database that differs from
  clean_run_3's in one mirrored cell, with the same inputs, so the flow does
  not repeat to the byte there.

Views delivered
---------------

``make views`` (which ``make signoff`` calls) writes the hand-off views of
both levels from their final databases into ``build/gfd_top/views`` and
``build/gfd_bank/views``. None is committed. The integration notes, section
Views, describe each file and what it leaves out.

=========================================  ==============================================
File                                       Contents
=========================================  ==============================================
``NAME.gds``                               layout; the top's holds the banks as instances
``NAME.lef``                               abstract with signal and supply pins and
                                           obstructions
``NAME_ss.lib``, ``_tt.lib``, ``_ff.lib``  timing model of one corner, each written in a
                                           session with only that corner loaded
``NAME.v``                                 netlist without fill and tap cells
``NAME.spef``                              extracted parasitics; the kit's one rule set
                                           serves every RC corner
``NAME_func.sdc``, ``NAME_shift.sdc``      the constraints of each mode as sign-off reads
                                           them
``MANIFEST``                               each view with its source file, that file's
                                           sha256, the commit and the work tree's state
=========================================  ==============================================

How to rebuild
--------------

On a clean checkout of ``v1.0``, with the tools that the README lists::

    make signoff TOP_THREADS=8

builds both levels to GDS, writes the views, and runs both sign-off runs
and the project's own checks; its last line gives every step's verdict.
The release runs are then::

    signoff run signoff/gfd_bank.toml --release --out build/signoff/release_gfd_bank
    signoff run signoff/gfd_top.toml --release --out build/signoff/release_gfd_top

On this machine at 8 threads the bank's detailed route took 151 minutes,
the top's detailed route 67, its ECO stage 81 and its mend stage 43, and
the top's sign-off run 95 (record clean_run_4). ``make ci`` is the test
command of continuous integration; it does not route.
