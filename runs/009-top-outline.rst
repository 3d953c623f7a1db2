Run 009: the top's die derived from its parts
=============================================

The top's die of 410.400 x 510.300 um was the plan's floor of 410 x 510 um, drawn for 87 x 174 um partitions. With the 79.056 x 157.680 um partitions the floor left a 29.4 um strip of rows beside each end of the partition rows and a 158.2 um spine. ``doc/spec.rst`` (section Top outline) now derives the die from its parts, and this trial built it from them with no floor:

- across: four partitions and three 10.368 um channels (347.328 um), no side bands, since the 112 AHB-Lite, clock and reset pins and the 178 scan and test pins enter the spine's ends and their logic stands in the spine's rows (run 008's strips held 59 and 20 um2 of cells), and 2.16 um margins: 351.648 um;
- up: two partitions, the two 16.2 um PCS bands, kept, the margins, and a 120 um spine: 472.500 um on the row-pair grid.

The spine is sized by the horizontal wiring along it: the crossbar's 386 bits of each of the four ports of a half, the table's four banks (138 pins each) and the ports' table requests and responses, 3,260 wire segments at run 008's worst cut, kept under two thirds of the router's 43.8 tracks per um (8.8 over a bank). The die is 166,154 um2, 20.7% under run 008's and under the ceiling of 209,428 um2. The bumps keep their 40 um pitch from the die's corner, 99 for VDD and 96 for VSS, and ``scripts/bump_sources.py`` now leaves out straps that the grid cannot lay inside the core (on a die 363.744 um wide, which 6 um side bands would give, the last VSS group's fourth strap would cross the core's edge and its feed points would lie on no wire).

The trial was built from commit ``3f10205`` with ``make`` on 4 threads, the top only: run 008's partition was copied into the build folder, and its content stamps held, so no stage of the partition ran. The top took 11 minutes to its final database.

.. list-table::
   :header-rows: 1

   * - fwd_top
     - run 008
     - run 009 trial
   * - die (um), area (um2)
     - 410.400 x 510.300, 209,427
     - 351.648 x 472.500, 166,154
   * - spine height (um), worst horizontal cut (share of the router's capacity)
     - 158.2, 3,257 segments (47%)
     - 120.4, 3,123 segments (59%)
   * - setup WNS at placement (ps)
     - 35.5
     - 48.8
   * - global routing: overflow; edges over capacity; congested gcells
     - none; 2; 5
     - none; 2; 39 (33 of them one horizontal track over, at the centre of the spine)
   * - global routes after repair: setup SS; hold SS, FF; shift hold SS, FF (ps)
     - 27.0; 32.2, 11.1; 40.9, 11.1
     - 58.4; 28.1, 10.6; 42.6, 12.0
   * - router's extraction: setup SS; hold SS, FF; shift hold SS, FF (ps)
     - 32.4; 26.6, 8.1; 37.7, 10.9
     - 73.6; 19.4, 4.9; 24.4, 7.9
   * - hold cells (``scripts/hold_buffers.tcl``)
     - 8,820 cells, 691.4 um2, 5.91%
     - 7,581 cells, 597.5 um2, 5.15%
   * - cells after routing, cell area (um2)
     - 82,329, 11,693.0
     - 80,528, 11,608.8
   * - routed wire length (um)
     - 1,173,483
     - 1,095,349
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - flat functional: setup SS; hold SS, FF (ps)
     - 32.4; 26.0, 8.1
     - 41.3; 19.4, 4.9
   * - flat shift hold SS, FF: WNS (TNS) (ps)
     - -29.5 (-4,790), -28.5 (-8,075)
     - -47.5 (-16,241), -27.3 (-12,776)
   * - PCS transmit outputs failing flat shift hold at SS
     - 418
     - 625
   * - flat shift hold across the partition boundary, SS (ps)
     - +6.4
     - -19.7 (``u_crossbar.dst_valid[2]`` to ``u_port2``)
   * - static IR drop VDD, VSS (``signoff --only ir``); worst node
     - 1.50%, 1.47%; ``u_port0``, 10.5 mV
     - 1.47%, 1.53%; ``u_port5``, 10.7 mV (VSS)

Both flat columns are timed with the flow's extraction (``scripts/flat_timing.tcl`` on copies of each build's final netlists and parasitics), so they differ from run 008's record, which read sign-off's extraction. ``make floorplan-check`` passes on both levels.

The shorter spine and the closer partitions shorten the wires: setup gains 41 ps at the router's extraction, the top needs 1,239 fewer hold cells and 6.7% less wire, and routing is still clean, though the centre of the spine now runs one track over in 33 gcells before detailed routing. The core_clk trunk reaches the partitions' pins 38 ps earlier (266.8 ps against 304.8 ps at SS), and the trees' targets follow it, so the top's registers and the partitions' meet within 6.5 ps at SS (20.2 ps in run 008). Hold loses margin everywhere, though every figure at the level stays positive: 7.2 ps at SS and 3.2 ps at FF functionally, 13.3 ps and 3.0 ps in shift. Flat shift hold, already pending for the PCS transmit outputs, gets worse at SS (-47.5 against -29.5 ps, three times the TNS), and a crossbar output into ``u_port2`` now misses by 19.7 ps, where run 008 passed by 6.4 ps. Not traced yet: the scan_clk delays at the root muxes and the transmit trees' 70 ps correction were both set on the old outline's trunk, and the new one moves the top's shift clocks against the partitions'.

The static drop stays where run 007 put it: 1.47% on VDD and 1.53% on VSS against 2.4%, with the partitions' 446 mW (558 mW in all) drawn through the grid from 99 VDD and 96 VSS bumps instead of 120 and 130. The worst nodes are still the partitions' supply pins (``u_port3`` on VDD, 10.3 mV, and ``u_port5`` on VSS, 10.7 mV). The IR run takes each partition's power from the partition's own sign-off report under ``build/signoff/fwd_port``; without it a first run read 0 mW for the partitions and 0.47%, so run 008's partition report was copied into the build folder beside its layout.

The derived die wins on area, setup, hold cells and wire, and holds IR drop, but loses on hold: every hold margin at the level shrinks, and flat shift hold gets worse on the pending PCS transmit outputs and fails on a new crossbar path. Run 009 is therefore not taken: the top keeps 410.400 x 510.300 um, which signs off, and the trial's settings are taken back after this record. Taking the derived die needs the shift clocks balanced on it first, then the whole sign-off run.

Not run: the whole sign-off run of the top on this layout (DRC, LVS, the constraint audits, electrical, sign-off's extraction and slack), the GDS merge, the partition (unchanged, not rebuilt), the other measurements of ``make measure`` (clock tree, clock slew, scan shift, X-propagation), and trials of narrower channels or PCS bands, which the derivation leaves for later.

.. image:: 009-fwd_top-route.png
   :width: 60%
