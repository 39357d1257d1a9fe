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
The design is not signed off.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0 GHz | bank +21.9 ps routed and extracted (sign-off); top +4.2 ps placed with ideal clocks | bank-route-3; top-place-3 |
| Hold at SS and FF | met | bank -3.9 ps at FF in func, -5.0 ps at FF in shift (sign-off); top not run | bank-route-3 |
| Latency to result or invalidation | at most 12 cycles | 12 for every bank (results 10, invalidations 12) | bench latency run |
| Throughput, sustained workload | 4000 requests a kilocycle | 4000 | bench workload run |
| Clock insertion delay | at most 600 ps | 553 ps at SS from the corner pin to the last bank register, with the bank view's insertion (global route, flow report; flat check not yet run on the routed top) | top-route-1 |
| Clock skew across the domain | at most 100 ps | 87.7 ps at SS across the domain (global route, flow report); bank alone 59 ps | top-route-1, bank-route-3 |
| Port registers against mean arrival | within 30 ps (sign-off, ASAP7) | bank 12.5 ps | bank-route-3 |
| SLVT share | at most 25% of cells | bank 6.1% routed; top 4.4% placed | bank-route-3, top-place-3 |
| Hold-buffer share | under 10% of cell area | bank 5.32% | bank-route-3 |
| Partition utilization | 54% | 53.8% placed, 56.4% routed | bank-route-3 |
| Channels between partitions | at most 12 um | 8.6 to 8.7 um | top-groute-1 |
| Layers | bank M1-M6, top M7, M8-M9 power | bank routed on M2-M6; top grid M5-M9 | bank-route-2, top-groute-1 |
| IR drop | 3% a rail (1% bank, 2% top) | bank 0.28%; top not run | bank-route-3 |
| Bank size | about 22,000 cells | 23,134 cells at five ways (synthesis) | bank-route-2 |
| Top size | about 17,000 cells | 48,193 cells (synthesis for 700 ps) | top-place-3 |

## Status

Closed: the interface specification, the plan, the design review table,
the Murphi models of the messages and of one bank's pipeline, the Python
reference model and its trace check (no mismatch on any bench run), the
RTL of both levels, the self-checking bench (all twelve runs pass, mutants
and coverage in CI), the four-state run, the constraints of both modes with
the bank's port budgets measured on the placed top, the bank's flow to GDS
with DRC and LVS clean, the top's flow through placement, and the scripts for
the targets that sign-off does not measure.

Open, each with its figure in `signoff/pending` or the run records: the
bank's hold at FF, met by the ECO stage (+5.0 ps) but not yet taken through
fill, views and sign-off, one net 11 ps over the slew limit at FF, and a
gate-level failure from one random start; the top's final stage, GDS and sign-off (its tree, global route and
detailed route have run: insertion 553 ps, skew 88 ps, setup +7.8 ps at
global route, 0 router violations); flat timing and the clock insertion and skew
check on the routed top (both scripts run on the placed top only); RTL
freeze.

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
On a clean checkout, with other runs on the machine, it took 22 minutes
(1,292 s), most of it in the mutant runs.

Other targets: `make model` (the Murphi models; needs the rumur package),
`make bank-place`, `make bank-final bank-gds`, `make top-route`,
`make bank-check`, `make scan-check-bank`, `make fourstate`,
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
