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

![The routed top](runs/img/top_route_3.png)

## Targets

Figures name the run record in `runs/` or the bench run that produced them.
The bank is signed off; the top is not.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0 GHz | bank +21.1 ps (sign-off); top +0.5 ps between registers with the bank's views, and -1.5 ps at one scan output (sign-off); flat -45.0 ps on one top-to-bank path | bank-route-4; top-route-3 |
| Hold at SS and FF | met | bank +5.0 ps at FF (sign-off); top +5.8 ps at FF (sign-off), +3.6 ps flat | bank-route-4; top-route-3 |
| Latency to result or invalidation | at most 12 cycles | 10 to a result and 12 to a back-invalidation in every bank (per-bank table in the plan) | bench latency run |
| Throughput, sustained workload | 4000 requests a kilocycle | 4000; 3217 with banks drawn at random (no target) | bench workload runs |
| Clock insertion delay | at most 600 ps | 587.5 ps at SS, 425.9 ps at FF, flat, latest edge without derates (clock-tree script) | top-route-3 |
| Clock skew across the domain | at most 100 ps | 114.9 ps at SS (fails), 98.9 ps at FF, flat (clock-tree script) | top-route-3 |
| Port registers against mean arrival | within 5% of the period or 30 ps, whichever is larger, as sign-off applies it to ASAP7 (50 ps on `clk`, 500 ps on `pclk`) | bank 12.4 ps; top 34.5 ps on `clk` and 11.6 ps on `pclk` at SS (sign-off) | bank-route-4; top-route-3 |
| SLVT share | at most 25% of cells | bank 6.1%; top 8.4% | bank-route-4; top-route-3 |
| Hold-buffer share | under 10% of cell area | bank 5.67%; top 2.08% | bank-route-4; top-route-3 |
| Partition utilization | 54% | 53.8% placed, 56.5% final | bank-route-4 |
| Outline | bank at most 17,100 um2, top at most 183,400 um2 | bank 17,052 um2; top 180,527 um2 | bank-route-4; top-route-3 |
| Channels between partitions | at most 12 um | 8.7 um | top-route-3 |
| Layers | bank M1-M6, top M7, M8-M9 power | bank routed on M2-M6; top on M2-M7, grid M5-M9 | bank-route-4; top-route-3 |
| IR drop | 3% a rail (1% bank, 2% top) | bank 0.28%; top VDD 1.56%, VSS 1.22% (sign-off); sum 1.84% | bank-route-4; top-route-3 |
| Bank size | about 22,000 cells | 23,134 cells at five ways (synthesis) | bank-route-4 |
| Top size | about 17,000 cells (estimate) | 47,994 cells in synthesis, to which the plan is corrected (the stores are listed there); 57,090 at final | top-route-3 |

## Status

The bank is signed off: its full sign-off run passes (record bank_route_4),
and a rebuild with the common ECO stage gave byte-identical ECO and final
databases. The top is not signed off. Its latest full sign-off run (record
top_route_3) passes every check but three, each in `signoff/pending` with
its figure and cause, and its IR drop and hold now pass. The RTL is frozen.

Closed: the interface specification, the plan, the design review table,
the Murphi models of the messages and of one bank's pipeline, the Python
reference model and its trace check, the RTL of both levels, the
self-checking bench (all twelve runs pass, mutants and coverage in CI), the
per-bank latency table, the four-state run, the constraints of both modes,
the bank's flow to GDS with its ECO stage, the top's flow to GDS with its
ECO and mend stages, and the hand-off views of both levels (`make views`).

Open, each in `signoff/pending` and record top_route_3:

- two scan-output wires of banks 3 and 7 that go round through the spine
  unbuffered (slew 0.457 ns on 4 pins, output setup -1.5 ps); placement now
  buffers them at the test channel, not yet run;
- clock-pin slew of 70.9 ps at TT on 3 APB registers;
- flat setup -45.0 ps into bank 3, from 761 ps of slew at a bank input that
  the top's analysis does not see, since the bank's view sets no input slew
  limit, flat skew of 114.9 ps at SS, and the flat budget table, which
  finds 8 bank pin groups of banks 3 and 7 over their budgets;
- `make signoff` has not yet been run end to end from a clean checkout.

## RTL freeze

The RTL of both levels is frozen at commit 9de78c9. A later change to `rtl/`
must name in its commit message the report, review item or failing test
that calls for it.

## Running

The test command, which `.ci/run` calls after installing its packages:

    make ci

It runs the reference model's tests, the trace check of every bench run
against the reference model, the per-bank latency check and its negative
test, the four-state run, the sign-off lock, design,
bench, coverage and mutant checks at both levels, the bank's flow through
placement, the floorplan check, the early sign-off checks of both levels, the
top through bank placement, and the negative tests of the target scripts.
On a clean checkout of commit 41d0820, with an empty home folder and other
runs on the machine, it took 22 minutes (1,293 s), most of it in the mutant
runs.

`make signoff` builds both levels to GDS and their hand-off views from a
clean checkout and runs the sign-off command on each, the scan shift check,
the four-state run, flat timing, the clock insertion and skew check and the
target scripts. Its recipe runs commands even under `make -n`, so it must not
be used for a dry run. The stages can also be run one by one:
`make bank-final bank-gds bank-views` (the bank to GDS through its ECO stage,
and its views), then `make top-place top-cts top-grt top-droute top-eco
top-mend top-final top-gds`, `make views` (both levels' GDS, LEF, Liberty,
netlist, SPEF and SDC with a manifest, into `build/NAME/views/`), and
`make flat-timing clock-tree` on the final databases. At 8 threads the top
takes about 12 minutes for the tree, 22 for global route, 26 for detailed
route, 29 for the ECO stage and 16 for the mend stage (record top_route_3).

Other targets: `make model` (the Murphi models; needs the rumur package),
`make bank-place`, `make bank-check`, `make scan-check-bank`, `make fourstate`,
`make trace-check`, `make bench-latency` and `make bench-throughput` (the
per-bank latency table and the throughput runs), `make top-budgets` (the
top's share of each bank pin's cycle, from which the bank's port budgets are
set), `make targets` (the target scripts on the routed databases),
`make top-power-sources` (the bump feed points for sign-off, from the top's
power grid) and `make top-drop-maps` (pictures of the top's rail drops from
its sign-off run).

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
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
