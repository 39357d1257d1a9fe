# Aronia-GFD

Aronia-GFD is the target decoder of a CXL 3 fabric-attached memory device. It
takes requests from four fabric ports, maps each source port ID to one of 32
hosts, decodes the host physical address into a media partition and a
device address, checks the host's grant for the 128 MB region, and tracks
which hosts hold each 256-byte block of the shared regions. Checked requests
leave on four result ports, and back-invalidations and directory evictions
on one invalidation port. The tables are written over APB.

It is built in ASAP7 at 1.0 GHz as one top level, `gfd_top`, whose central
spine holds the decode, the arbiter and both crossbars, with eight placed
copies of one hardened partition, `gfd_bank` (`u_bank0` to `u_bank7`). Each
bank serves four hosts with a 256x128 grant SRAM and five 256x64 directory
ways.

![The routed top, record clean_run_5](runs/img/clean_run_5_top.png)

## Targets

Rows marked clean-5 come from record clean_run_5, the layout of this
commit's RTL (see Status). Rows marked clean-4 come from record
clean_run_4, the run of release 1.0 on the top's RTL before 0350f0c; its
bank figures equal clean_run_5's, and its top figures were not measured
again. Rows marked clean-3 come from record clean_run_3, clean-1 from
clean_run_1.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0 GHz | bank +10.5 ps, top +20.0 ps (sign-off); flat +19.1 ps inside the banks, +20.0 ps inside the top, top to bank +20.9 ps, bank to top +78.3 ps; every bank pin of the eight copies within the bank's port budgets (flat budget table, smallest margin 16.8 ps) | clean-5 |
| Hold at SS and FF | met | bank +5.0 ps, top +8.0 ps at FF (sign-off); flat +3.6 ps at FF inside the banks | clean-5 |
| Latency to result or invalidation | at most 12 cycles | 10 to a result and 12 to a back-invalidation in every bank (per-bank table in the plan) | bench latency run |
| Throughput, sustained workload | 4000 requests a kilocycle | missed: 3871 (3844 to 3874 over seeds 1 to 4) with the four ports on four different banks drawn at random every cycle and one read for ownership every fifth cycle; 4000 on the fixed bank rotation and with reads for ownership at least two cycles apart (plan, Throughput) | bench workload runs |
| Clock insertion delay | at most 600 ps | 549.8 ps at SS, 387.5 ps at FF, flat, latest edge without derates (clock-tree script) | clean-5 |
| Clock skew across the domain | at most 100 ps | 80.5 ps at SS, 66.6 ps at FF, flat (clock-tree script) | clean-5 |
| Port registers against mean arrival | within 5% of the period or 30 ps, whichever is larger, as sign-off applies it to ASAP7 (50 ps on `clk`, 500 ps on `pclk`) | bank 20.0 ps; top 24.1 ps on `clk` (sign-off, SS) | clean-4 |
| Clock-pin slew | 60 ps at TT | bank 51.5 ps; top 49.0 ps (sign-off) | clean-4 |
| SLVT share | at most 25% of cells | bank 5.6%; top 8.1% | clean-5 |
| Hold-buffer share | under 10% of cell area | bank 5.77%; top 1.82% | clean-5 |
| Partition utilization | 54% | 53.8% placed, 56.5% final | clean-4 |
| Outline | bank at most 17,100 um2, top at most 183,400 um2 | bank 17,052 um2; top 180,527 um2 (640.44 x 281.88 um; sign-off) | clean-4 |
| Channels between partitions | at most 12 um | 8.7 um | clean-5 |
| Layers | bank M1-M6, top M7, M8-M9 power | bank routed on M2-M6; top on M2-M7, grid M5-M9 | clean-1 |
| IR drop | 3% a rail (1% bank, 2% top) | bank 0.26% on VDD, 0.30% on VSS; top 1.56% on VDD, 1.22% on VSS (sign-off); sum 1.86% | clean-4 |
| Bank size | about 22,000 cells | 23,134 cells at five ways (synthesis), 27,274 at final | clean-4 |
| Top size | about 17,000 cells (estimate) | 48,101 cells in synthesis, to which the plan is corrected (the stores are listed there); 56,951 at final | clean-5 |

Latency to each bank, in cycles from the fabric port register to the
result port register and to the invalidation port register, from the bench's
latency run (`make bench-latency`, seed 1, every request alone, every bank
reached from every port and host; the same table with counts and evictions
is in the plan, section on latency):

| Bank | Results | Result, min / mean / max | Back-invalidations | Back-invalidation, min / mean / max |
|---|---|---|---|---|
| 0 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 1 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 2 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 3 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 4 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 5 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 6 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |
| 7 | 39 | 10 / 10.00 / 10 | 8 | 12 / 12.00 / 12 |

The throughput runs (`make bench-throughput`, seed 1) give 3871 requests a
kilocycle on the sustained workload, against the requirement's 4000, and
4000 on the fixed bank rotation. The plan (Throughput) gives the loads, the
other runs and the cause of the miss, which stands in `signoff/pending`.

## Status

The design is not signed off at this commit. The top's RTL changed after
release 1.0 (commit 0350f0c: a request to the core now survives an APB reset
until the core has seen it, so the acknowledge of a dropped transfer can no
longer complete the next one at any ratio of `clk` to `pclk`). The bank's
RTL is unchanged. Release 1.0's databases and record clean_run_4 are of the
earlier top RTL. The layout of this RTL is record clean_run_5, one `make
signoff SIGNOFF_ARGS=--record` on a build folder that started empty (the
bank built beforehand by its own command, at a commit with the same bank
inputs). It gives SIGNOFF PASS gfd_bank (28 checks) and SIGNOFF OPEN gfd_top
(28 checks passed, the throughput goal open), and every own step of `make
signoff` passes.

The sustained workload misses its throughput target with the banks drawn
at random (3871 requests a kilocycle against 4000, plan, Throughput), and
the miss stands in `signoff/pending`. The top's sign-off verdict is
therefore at best SIGNOFF OPEN until the arbiter changes.

Release 1.0 (tag `v1.0`, record clean_run_4) passed sign-off at both levels
with the bench of its day, whose workload used the fixed bank rotation.
`doc/release.rst` lists what it signed off and its limits, the APB reset
limit and the throughput miss among them.

The surviving mutants 23 and 96 are proved equal to the RTL by `make
mutant-proofs`, with core and APB resets at any point.

Closed: the interface specification, the plan, the design review table,
the Murphi models of the messages and of one bank's pipeline, the Python
reference model and its trace check, the RTL of both levels, the
self-checking bench (twelve sign-off runs pass, mutants and coverage in CI),
the per-bank latency table, the four-state run, the constraints of both
modes, the bank's flow to GDS with its ECO stage, the top's flow to GDS with
its ECO and mend stages, the hand-off views of both levels
(`make views`), one `make signoff` from an empty build folder (clean_run_4),
and release 1.0.

`signoff/pending` holds one row, the throughput goal of the top.

## RTL freeze

The RTL of both levels is frozen at commit 9de78c9. A later change to `rtl/`
must name in its commit message the report, review item or failing test
that calls for it.

## Running

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, the trace check of every bench run
against the reference model, the per-bank latency check and its negative
test, the sweeps of core resets and of APB resets across APB transfers, the four-state run,
the sign-off lock, design,
bench, coverage and mutant checks at both levels, the bank's flow through
placement, the floorplan check, the early sign-off checks of both levels, the
top through bank placement, and the negative tests of the target scripts.
On a clean checkout of commit 252120a, with an empty home folder, it took
26 minutes (1,584 s), most of it in the mutant runs. On a clean checkout of
4751c88 it took 72 minutes (4,344 s) on a machine about twice as slow, with
`SIGNOFF_JOBS=3` beside a flow run of 12 threads.

`make signoff` builds both levels to GDS and their hand-off views from a
clean checkout and runs the sign-off command on each, the scan shift check,
the core reset sweep across APB transfers, the APB reset runs, the
four-state run, flat timing,
the clock insertion and skew check and the target scripts. The bank's
sign-off run goes on beside the top's flow, and the top's beside the
project's own checks (`scripts/signoff_all.sh`); each run's log lies beside
its folder under `build/signoff/`, and the last line gives every step's
verdict. Its recipe runs commands even under `make -n`, so it must not
be used for a dry run. The stages can also be run one by one:
`make bank-final bank-gds bank-views` (the bank to GDS through its ECO stage,
and its views), then `make top-place top-cts top-grt top-droute top-eco
top-mend top-final top-gds`, `make views` (both levels' GDS, LEF, Liberty,
netlist, SPEF and SDC with a manifest, into `build/NAME/views/`), and
`make flat-timing clock-tree` on the final databases. At 8 threads the bank
takes about 90 minutes to GDS, and the top about 10 minutes for the tree, 15
for global route, 26 for detailed route, 21 for the ECO stage (and about 10
more for each attempt that stops in pin access) and 20 for the mend stage
(record clean_run_2).

Other targets: `make model` (the Murphi models; needs the rumur package),
`make bank-place`, `make bank-check`, `make scan-check-bank`, `make fourstate`,
`make trace-check`, `make bench-latency` and `make bench-throughput` (the
per-bank latency table and the throughput runs), `make bench-reset-apb` (core
resets swept across an APB transfer, also run by `make ci` and `make signoff`), `make bench-reset-apb-alone` (APB resets alone swept across grant-table reads and other transfers, and across a read waiting in the drain, each at `clk` periods of 1, 1.25, 2, 5 and 10 ns; also run by `make ci` and `make signoff`), `make mutant-proofs` and `make mutant-proofs-negative` (equivalence proofs of the top's surviving mutants 23 and 96, and a patch that they must catch), `make top-budgets` (the
top's share of each bank pin's cycle, from which the bank's port budgets are
set), `make targets` (the target scripts on the routed databases),
`make top-power-sources` (the bump feed points for sign-off, from the top's
power grid) and `make top-drop-maps` (pictures of the top's rail drops from
its sign-off run).

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD, Yosys with read_slang, SymbiYosys for `make mutant-proofs`, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, Python 3 with
pytest, the system's Python 3 with NumPy and Pillow for the drop maps, and
rumur for `make model`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `bank/` the partition, `top/` the top level |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model, its trace checker, and `murphi/` |
| `constraints/` | SDC of both levels and both modes |
| `flow/` | Yosys and OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface, design review, models |
| `runs/` | run table and records |
| `scripts/` | the project's own checks |
| `tests/` | inputs the project writes (`cases/`) and takes from elsewhere (`fixtures/`) |
