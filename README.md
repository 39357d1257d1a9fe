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

![The top after placement](runs/img/top_place_3.png)

## Targets

Figures name the run record in `runs/` or the bench run that produced them.
The bank is signed off; the top is not.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0 GHz | bank +21.1 ps (sign-off); top +3.0 ps with the bank's views (flow report, sign-off slack setup items pass); flat -13.3 ps on 2 top-to-bank paths | bank-route-4; top-route-2 |
| Hold at SS and FF | met | bank +5.0 ps at FF (sign-off); top -3.4 ps at FF on 5 scan inputs (sign-off) | bank-route-4; top-route-2 |
| Latency to result or invalidation | at most 12 cycles | 12 for every bank (results 10, invalidations 12) | bench latency run |
| Throughput, sustained workload | 4000 requests a kilocycle | 4000 | bench workload run |
| Clock insertion delay | at most 600 ps | 576.5 ps at SS, flat, to a bank register (clock-tree script) | top-route-2 |
| Clock skew across the domain | at most 100 ps | 96.4 ps at SS, 81.5 ps at FF, flat (clock-tree script) | top-route-2 |
| Port registers against mean arrival | within 30 ps (sign-off, ASAP7) | bank 12.4 ps; top 30.8 ps (sign-off) | bank-route-4; top-route-2 |
| SLVT share | at most 25% of cells | bank 6.1%; top 7.9% | bank-route-4, top-route-2 |
| Hold-buffer share | under 10% of cell area | bank 5.67%; top 6.23% | bank-route-4, top-route-2 |
| Partition utilization | 54% | 53.8% placed, 56.5% final | bank-route-4 |
| Channels between partitions | at most 12 um | 8.7 um | top-route-2 |
| Layers | bank M1-M6, top M7, M8-M9 power | bank routed on M2-M6; top on M2-M7, grid M5-M9 | bank-route-4, top-route-2 |
| IR drop | 3% a rail (1% bank, 2% top) | bank 0.28%; top VDD 2.08%, VSS 5.85% (sign-off) | bank-route-4; top-route-2 |
| Bank size | about 22,000 cells | 23,134 cells at five ways (synthesis) | bank-route-4 |
| Top size | about 17,000 cells | 47,994 cells (synthesis for 700 ps) | top-route-2 |

## Status

The bank is signed off: its full sign-off run passes (record bank_route_4).
Both levels have a GDS, hand-off views and a full sign-off run, and the
project's scan, flat timing, clock and target scripts have run on the final
databases. The RTL is frozen.

Closed: the interface specification, the plan, the design review table,
the Murphi models of the messages and of one bank's pipeline, the Python
reference model and its trace check, the RTL of both levels, the
self-checking bench (all twelve runs pass, mutants and coverage in CI), the
four-state run, the constraints of both modes, the bank's flow to GDS with
its ECO stage, and the top's flow to GDS with its own ECO stage.

Open, each with its figure and cause in `signoff/pending` and the run
records: the top's hold at FF on 5 scan inputs (-3.4 ps), slew on 8 pins at
SS, clock slew on 15 register clock pins at TT, IR drop at the top (VSS 5.85% at the core's west
edge), and two top-to-bank paths that only flat timing shows at -13.3 ps.

## RTL freeze

The RTL of both levels is frozen at commit 9de78c9. A later change to `rtl/`
must name in its commit message the report, review item or failing test
that calls for it.

## Running

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, the trace check of every bench run
against the reference model, the four-state run, the sign-off lock, design,
bench, coverage and mutant checks at both levels, the bank's flow through
placement, the floorplan check, the early sign-off checks of both levels, the
top through bank placement, and the negative tests of the target scripts.
On a clean checkout of commit d6ac1ae, with other runs on the machine, it
took 24 minutes (1,424 s), most of it in the mutant runs.

`make signoff` builds both levels to GDS from a clean checkout and runs the
sign-off command on each, the scan shift check, the four-state run, flat
timing, the clock insertion and skew check and the target scripts. The
stages can also be run one by one: `make bank-final bank-gds bank-views`
(the bank to GDS through its ECO stage, and its hand-off views), then
`make top-place top-cts top-grt top-droute top-eco top-final top-gds`, and
`make flat-timing clock-tree` on the final databases. At 8 threads the top
takes about 12 minutes for the tree, 23 for global route, 28 for detailed
route and 30 for the ECO stage (record top_route_2).

Other targets: `make model` (the Murphi models; needs the rumur package),
`make bank-place`, `make bank-check`, `make scan-check-bank`, `make fourstate`,
`make trace-check`, `make top-budgets` (the top's share of each bank pin's
cycle, from which the bank's port budgets are set), `make targets` (the
target scripts on the routed databases) and `make top-power-sources` (the
bump feed points for sign-off, from the top's power grid).

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, Python 3 with
pytest, and rumur for `make model`.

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
