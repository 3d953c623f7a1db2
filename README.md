# Maypop-FWD

Maypop-FWD is the eight-port source-routed path-label forwarder of an optical pod switch, implemented in ASAP7 at a core clock of 850 ps. Each port receives 256-bit PCS words at 781.25 MHz, packs them into 192-bit flits, checks their CRC-32, pops the leading hop of the 32-bit path label and sends the flit through four virtual channels and an 8x8 crossbar to the output that the hop names. When that link is down, an alternate-path table of 2,048 entries supplies a new label. The design is built as eight hardened port partitions (`fwd_port`) and a top (`fwd_top`) that holds the allocator, the crossbar, the table and the AHB-Lite register port.

![Routed top, run 008](runs/008-fwd_top-route.png)

## Targets and results

The figures come from run 008 (`runs/008-transmit-trees-signoff.rst`), whose layouts were built from commit `b89acf6`: sign-off figures from each level's whole sign-off run, the flat and clock-tree figures from `make measure` on sign-off's extraction, and the PCS clock latencies from the router's extraction. Figures that rest on the SRAMs' typical-only views are estimates.

| Item | Target | Measured | Source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | fwd_port: SIGNOFF PASS; fwd_top: SIGNOFF PASS | `signoff run`, run 008 |
| core_clk setup and hold | 850 ps, both modes, SS, TT and FF | fwd_port +19.2 ps setup (SS), +8.9 ps hold (FF); fwd_top +43.2 ps setup (SS), +6.4 ps hold (FF), shift hold +2.9 ps (SS) and +4.9 ps (FF); 42 of 42 slack items pass at each level | sign-off, run 008 |
| flat timing across the hierarchy | no miss | func: +42.6 ps setup (SS), +23.5 ps (SS) and +6.6 ps (FF) hold; shift: -29.0 ps (SS) and -31.0 ps (FF) hold on the PCS transmit outputs (open, see Status) | `make measure`, run 008 |
| PCS input and output delay | 830 ps of 1,280 | met at the top, counted from the top's PCS registers | sign-off, run 008 |
| AHB-Lite input and output delay | 1,125 ps of 2,500 | met | sign-off, run 008 |
| core_clk skew | 60 ps in a partition, 120 ps across levels | 9.8 ps in each partition, 40.0 ps (FF) and 28.9 ps (SS) over 61,299 registers of both levels | `make measure`, run 008 |
| core_clk insertion | 380 ps in a partition, 650 ps from the top pin | 285.0 ps latest in a partition, 603.6 ps latest from the top pin (SS) | `make measure`, run 008 |
| PCS clock latency | handed over for the PHY | rx_clk 225 to 240 ps, tx_clk 588 ps latest at SS, from the top pins to the top's PCS registers (`doc/integration.rst`) | run 008 |
| scheduled offsets | at most 120 ps, built within 20 ps | three groups at 0 ps, built within 0.8 ps | `make measure`, run 008 |
| hold buffers | under 7% of cell area at FF | fwd_port 3.54%, fwd_top 5.91% | `make measure`, run 008 |
| SLVT cells | at most 35% | fwd_port 0.59%, fwd_top 5.23% | `make measure`, run 008 |
| partition utilization | 62% | 62.4% | sign-off, `make measure` |
| static IR drop | 0.5% partition, 2.4% top | fwd_port 0.33%; fwd_top 1.50% on VDD and 1.47% on VSS, with the partitions' 446 mW drawn through the top's grid | sign-off, run 008 |
| DRC, LVS, antennas | clean | both levels pass the deck and LVS; the kit has no antenna rules | sign-off, run 008 |
| scan | every chain shifts | 8 chains in each partition and 24 at the top shift in simulation | `make measure`, run 008 |
| four-state reset | no control output unknown after reset | every control output known | `make measure`, run 008 |
| throughput | 1 flit per core cycle per port (0.995) | 1.000 | bench run `saturation` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | fwd_port 100% and 100%, 90% and 90%; fwd_top 99.6% and 99.7%, 96.7% and 100% with the bench of commit `14e535e` (95% of control mutants in run 008's whole run, before it) | sign-off |
| latency | 12 cycles, 7 more for a fallback | 11 cycles from read to write and 6 more for a fallback (partition unit test); each part held by bound checkers | run 004 |
| cells | about 340,000 placed | 357,468 placed (72,652 at the top, 35,602 in each partition), 392,433 after routing | run 008 |
| equivalence | routed netlist equal to the RTL | proved at both levels | `make equivalence`, sign-off |

The outline at 62% partition utilization: the partition's die is 79.056 x 157.680 um (12,466 um2) and the top's 410.400 x 510.300 um (209,427 um2). The RTL is frozen (`doc/spec.rst`, section RTL freeze).

## Status

Closed: the specification, interfaces, review table and integration notes (`doc/`); the reference model and the self-checking bench (twelve runs, all passing in both simulators and from random start states); the frozen RTL at `FLIT_W` 192 with bound checkers; constraints for the `func` and `shift` modes at both levels; the flow from synthesis through scan insertion, clock trees, routing, GDS and the partition's timing views at both levels, with both routed netlists proved equal to the RTL; the partition's whole sign-off run, which passes; the top's power grid (1.50% of drop on VDD and 1.47% on VSS against 2.4%); flat functional timing across the hierarchy, now that the tree stage raises the top's transmit trees to allow for the routed trees (run 008); and `make signoff`, which rebuilds both levels, runs the sign-off command on each and then the project's measurements.

Closed in run 008: the top's whole sign-off run, SIGNOFF PASS with 29 checks passed, the constraint audits of both modes included (`runs/008-transmit-trees-signoff.rst`). Both levels now pass the sign-off command on the layouts of commit `b89acf6`. The bench change of commit `14e535e` came after that run and was judged by sign-off's bench, mutant and coverage checks and by CI.

Open, in `signoff/pending`: flat shift hold on the PCS transmit outputs by `make measure`, -29.0 ps at SS and -31.0 ps at FF. The flat run counts these outputs' budget from the mean scan_clk arrival over both levels' registers, and in shift the partitions' registers take scan_clk 45 to 145 ps after the top's. Inside a partition, scan_clk runs to the root muxes as a buffered data net, and at the top it reaches the partitions' pins 40 to 78 ps after core_clk. A trial that rebuilt both paths passed flat timing in both modes but took the top's hold cells to 7.79% against 7%, and was not taken (`runs/008-transmit-trees-signoff.rst`). Also open: the router's own count of 40 unconstrained ends at the top, and one surviving mutant at the top (scan_clk inverted at a clock mux's scan input), which no functional run can see.

The top has 24 scan chains of its own rather than the 8 of the plan, because the PCS registers brought its clock trees to 18 and a chain stays inside one tree. `make signoff` still fails on the open flat shift hold.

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
