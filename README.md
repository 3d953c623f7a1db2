# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 007](runs/007-fwd_top-route.png)

## Targets and results

The figures come from run 007 (`runs/007-top-grid.rst`, the top's layout from commit `c024fc1`, the partition's unchanged since run 006): the partition's from its whole sign-off run, the top's from its whole sign-off run where that is named and otherwise from the router's own extraction, and the flat and clock-tree figures from `make measure`. Figures that rest on the SRAMs' typical-only views are estimates.

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS; fwd_top: no verdict yet (see Status) | `signoff run`, runs 006 and 007 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +19.2 ps setup (SS), +8.9 ps hold (FF); fwd_top passes setup and hold in both modes at SS, TT and FF (sign-off, 42 of 42 items), +44.0 ps setup (SS), +4.7 ps hold (FF) by the router's extraction | runs 006 and 007 |
| flat timing across the hierarchy | no miss | func: +41.3 ps setup and +0.3 ps hold (SS), -10.1 ps hold (FF) on the PCS transmit outputs; shift: -69.7 ps (SS) and -43.7 ps (FF) hold on the PCS transmit outputs (open, see Status) | `make measure`, run 007 |
| PCS input and output delay | 830 ps of 1,280 | met at the top, counted from the top's PCS registers | sign-off, run 007 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 007 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 10.7 ps in each partition, 35.6 ps over 61,299 registers of both levels | `make measure`, run 007 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 285.8 ps latest in a partition, 610.5 ps latest from the top pin | `make measure`, run 007 |
| PCS clock latency | handed over for the PHY | rx_clk 225 to 241 ps, tx_clk 526 ps latest at SS, from the top pins to the top's PCS registers (`doc/integration.rst`) | run 007 |
| scheduled offsets | at most 120 ps, built within 20 ps | three groups at 0 ps, built within 0.8 ps | `make measure` |
| hold buffers | under 7% of cell area at FF | fwd_port 3.54%, fwd_top 4.94% | `make measure`, run 007 |
| SLVT cells | at most 35% | fwd_port 0.59%, fwd_top 5.40% | `make measure`, run 007 |
| partition utilization | 62% | 62.4% | sign-off, `make measure` |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.33%; fwd_top 1.50% on VDD and 1.47% on VSS, with the partitions' 446 mW drawn through the top's grid | sign-off, runs 006 and 007 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, runs 006 and 007 |
| scan | every chain shifts | 8 chains in each partition and 24 at the top shift in simulation | `make measure` |
| four-state reset | no control output unknown after reset | every control output known | `make measure` |
| throughput | 1 flit per core cycle per port (0.995) | 1.000 | bench run `saturation` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 100% and 100%, 90% and 90%; fwd_top 99.6% and 99.7%, 96.7% and 95% | sign-off, runs 006 and 007 |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback (partition unit test); each part held by bound checkers | run 004 |
| cells | about 340,000 placed | 357,468 placed (72,652 at the top, 35,602 in each partition), 391,166 after routing | run 007 |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equivalence`, sign-off |

The outline at 62% partition utilization: the partition's die is 79.056 x 157.680 um (12,466 um2) and the top's 410.400 x 510.300 um (209,427 um2). The RTL is frozen (`doc/spec.rst`, section RTL freeze).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, all passing in both simulators and from random start states); the frozen RTL at `FLIT_W` 192 with bound checkers; constraints for the `func` and `shift` modes at both levels; the flow from synthesis through scan insertion, clock trees, routing, GDS and the partition's timing views at both levels, with both routed netlists proved equal to the RTL; the partition's whole sign-off run, which passes; the top's power grid, whose static drop is now 1.50% on VDD and 1.47% on VSS against 2.4% with the partitions' power drawn through it (run 007); and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's measurements.

Open: the top's whole sign-off run. The run on run 007's layout had passed every check that had ended (lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, placement, mutants, crossings, lvs, drc, electrical, parasitics, slack with 42 of 42 items, corners, grid and power) and was in the constraint audit of the shift mode when its machine was shut down, so it gave no verdict. The early sign-off run in CI passes the constraint checks on the placed top.

Open, in `signoff/pending`: flat hold on the PCS transmit outputs by `make measure`, -10.1 ps at FF in the functional mode and -69.7 ps (SS) and -43.7 ps (FF) in shift. The flat run counts these outputs' budget from the mean clock arrival over both levels' registers, and the top's transmit registers are clocked 42 ps (FF) to 79 ps (SS) before the partitions', because the clock stage timed the top's transmit trees 91 ps longer than they came out routed. A trial that raised the transmit target by 70 ps passed flat functional timing and left shift at -29 ps (`runs/007-top-grid.rst`); the flow now makes that correction (commit `b89acf6`), and run 007's figures predate it. Also open: the router's own count of 40 unconstrained ends at the top.

The top has 24 scan chains of its own rather than the 8 of the plan, because the PCS registers brought its clock trees to 18 and a chain stays inside one tree. The design is not signed off.

## Using the repository

You need the tools named in `tools/README.rst`, the sign-off command `signoff`, and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`. `build/` is created by make and is never committed.

| Command | What it does |
|---|---|
| `make test` | the landing checks: locked limits, design, bench, mutants and coverage at both levels, unit tests, both levels through routing judged against the open items, equivalence, early sign-off, the floorplan check and the checkers' failing cases |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on the partition and then the top, and the project's measurements |
| `make bench` | every bench run in the simulator |
| `make bench-widths` | the bench at `FLIT_W` 256, 384 and 448 |
| `make bench-random-start` | the resets run from random start states |
| `make flow-ci` | both levels through detailed routing |
| `make gds` | the final DEF, netlist, GDS and the partition's views |
| `make equivalence` | the routed netlists proved equal to the RTL |
| `make measure` | the project's own measurements of targets that sign-off does not judge |

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | the bench, the reference model and the bound checkers |
| `tests/` | unit tests and the failing inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages and their settings |
| `tools/` | what names the tools: make includes, synthesis script, hooks |
| `scripts/` | the project's own checks and helpers of the flow |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interfaces, review table, skew table, integration notes |
| `runs/` | run table, run records and layout pictures |
