Integration notes
=================

Maypop-FWD is delivered as the routed top ``fwd_top`` with eight instances of the hardened partition ``fwd_port``. This page gives what chip integration needs beyond the ports and registers, which are in ``doc/interface.rst``. Figures are those of run 018 in ``runs/``, the layout run of commit ``eb175d9``, from the sign-off command and ``make measure``. They rest on typical-only SRAM views.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Routing layers
     - Supply
   * - fwd_port
     - 74.736 x 149.040
     - 11,139
     - M1 to M6
     - VDD and VSS pins on M6
   * - fwd_top
     - 334.368 x 455.220
     - 152,211
     - M1 to M7 for signals
     - mesh on M7 to M9, fed from bumps at a 40 um pitch

The top's die is derived from its parts (``doc/spec.rst``, section Top outline): four partitions across with three 10.368 um channels, two up with a PCS band of 16.2 um outside each row and a spine of 120.4 um between the rows, and 2.16 um margins. Ports 0 to 3 sit on the north edge in R0 and ports 4 to 7 on the south edge in MX, so each partition's PCS pins face the die edge and its spine pins face the centre. A band of rows 16.2 um high between each row of partitions and the die edge holds the top's PCS registers and their port buffers, and each PCS port sits on the die edge straight outside the partition pin that its register feeds or is fed by. The clocks (scan_clk included), resets, AHB-Lite port and ``ocs_link_up`` (112 pins) enter on the west edge of the top, and the other test ports (178 pins) on the east edge, both at the spine's ends, between y = 169.4 and 283.7 um.

Clock latencies at the ports
----------------------------

Every port budget counts from the mean clock arrival at the top's own registers that face the port: the PCS receive registers of each port for ``pcs_rx_N``, the eight ports' transmit registers together for ``pcs_tx_data_N`` and ``pcs_tx_valid_N``, ``ahb_slave`` for the AHB-Lite port, and the registers at the ends of the top's scan chains for the scan ports. The PHY's rx_clk of each port and tx_clk, the fabric's hclk and the tester's scan_clk must be balanced to these latencies from the top's clock pins, and the paths at chip level checked with them. The table gives, at each corner, the latency of the register nearest the mean, which sign-off took as the reference, from the sign-off run of run 018. It is written by ``scripts/clock_references.py --signoff build/signoff/fwd_top``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Reference register at SS
   * - func
     - hclk
     - 522.3
     - 366.4
     - 274.3
     - ``u_ahb_slave.addr_q[5]``
   * - func
     - rx_clk_0
     - 241.7
     - 169.7
     - 129.0
     - ``u_rx_register_0.data_out[241]``
   * - func
     - rx_clk_1
     - 248.3
     - 173.1
     - 130.8
     - ``u_rx_register_1.data_out[207]``
   * - func
     - rx_clk_2
     - 249.0
     - 173.3
     - 130.8
     - ``u_rx_register_2.data_out[240]``
   * - func
     - rx_clk_3
     - 252.9
     - 176.4
     - 133.1
     - ``u_rx_register_3.data_out[84]``
   * - func
     - rx_clk_4
     - 241.8
     - 169.7
     - 129.3
     - ``u_rx_register_4.data_out[51]``
   * - func
     - rx_clk_5
     - 248.4
     - 173.0
     - 130.4
     - ``u_rx_register_5.data_out[247]``
   * - func
     - rx_clk_6
     - 249.2
     - 173.8
     - 131.3
     - ``u_rx_register_6.data_out[76]``
   * - func
     - rx_clk_7
     - 240.7
     - 168.0
     - 126.9
     - ``u_rx_register_7.data_out[63]``
   * - func
     - tx_clk
     - 427.6
     - 314.5
     - 248.5
     - ``u_tx_register_0.data_out[49]``
   * - shift
     - scan_clk
     - 560.6
     - 406.7
     - 317.3
     - ``u_regs.counter[1531]``

Core clock
----------

A partition's core_clk tree is built to 285 ps at SS, its tx_clk tree to 280 ps and its rx_clk tree to at most 250 ps, and its timing views carry the built latency at each corner. The top aims its own core_clk registers 60 ps below the partition pin arrival plus that latency, and once its wires are routed globally it delays each partition's core_clk pin until its own registers are no more than 5 ps behind the partitions' at FF, so that hold repair reads the levels as they come out routed (``runs/012-release-signoff.rst``). In run 018 the top's registers read 5.1 ps ahead of the partitions' at FF on the global routes (363.5 against 368.6 ps), so no partition's core_clk pin took a delay cell. Flat across both levels (``make measure``), the partitions' core_clk pins sit at 294.3 to 299.7 ps from the top pin at SS, each with 307.9 to 314.0 ps from its pin to its latest register, and the top's core_clk registers at 511.3 ps mean. The latest core_clk register is at 608.7 ps, against 650, with 61.2 ps of skew at SS and 32.0 ps at FF, against 120.

In shift each partition's scan_clk port drives its three root muxes from a root buffer of its own, each matched to its functional input, and the top's root muxes take scan_clk later by the partitions' scan_clk lag behind their functional clock pins. Before matching them, the tree stage brings every partition's scan_clk pin to the latest one with buffers at the driver of each early pin's net (four partitions took one each in run 018), so that the lag holds for every partition and not only for their mean. The tree stage matches them on placement estimates; the eco stage then times shift at the partitions' inputs on the routed top with the partitions' shift views and puts hold cells in front of any input under 10 ps, and of any scan input of the top's own flops fed from a ``scan_in`` port. In run 018 every such input had at least 11.7 ps at FF on the routed top, and it put no cell (``flow/eco.tcl``). It also puts a buffer in front of the far loads of any net that ends over the slew limit at SS once detailed-routed.

Power
-----

The top's supply mesh runs on M7 to M9 and must be fed from a bump array with a 40 um pitch on each rail, VDD and VSS in a checkerboard. Measured from the die's lower left corner, the VDD bumps stand at x = 15 + 40i um and y = 35 + 40j um, and the VSS bumps at x = 35 + 40i um and y = 15 + 40j um, which gives 88 VDD and 88 VSS bumps on the die. Each bump's pad (16 um) lands on a group of four 2 um M9 straps of its rail, which run the die's height at a 4.4 um step. Below them, M8 carries two 2 um straps of each rail every 20 um, and M7 a 0.544 um strap of each rail every 5.4 um, which joins the partitions' M6 supply pins.

With the partitions' power drawn through the top's grid (45.5 mW in each partition on the workload at the typical corner, and 113.8 mW in the top's own cells and its eight table banks, 477.4 mW in all), the static drop is 1.27% on VDD and 1.36% on VSS at the top, against its share of 2.4% of the 3% budget, and 0.35% on VDD and 0.31% on VSS inside a partition, against 0.5% (run 018, sign-off command). The two levels' drops add, to 1.67% at most against 3%.

Resets and modes
----------------

Each clock domain has its own active-low reset, and the resets can be asserted and released in any order and alone. Each is asserted asynchronously and released through a synchronizer in every domain that uses it, so you need not align a release with any clock; ``hresetn`` is the exception, since ``ahb_slave`` takes it as a synchronous reset on hclk, and it must be released on an hclk edge within the AHB-Lite input budget. Hold each reset low for at least its minimum length (``doc/spec.rst``, section Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What the ports show
   * - ``core_rst_n``
     - 64 cycles of the slowest of core_clk, rx_clk, tx_clk and hclk
     - the core's registers, counters, link overrides and table staging register clear, and both FIFOs of every port flush from their other sides; every port keeps its receive flit phase, so the reset costs no slip; an AHB access gets ERROR without effect; the table keeps its contents
   * - ``rx_rst_n_N``
     - 64 cycles of the slower of rx_clk_N and core_clk
     - port N's gearbox and alignment clear and its receive FIFO flushes, losing the flits in it uncounted; its PCS words are discarded until the flush is done; the other ports go on
   * - ``tx_rst_n``
     - 64 cycles of the slower of tx_clk and core_clk
     - every transmit gearbox clears and every transmit FIFO flushes, losing the flits in it uncounted; flits that arrive meanwhile are counted in ``DROP_TX_FLUSH``, and no credit is lost
   * - ``hresetn``
     - 1 hclk cycle
     - the AHB slave clears; a transfer in progress is abandoned, and the first transfer after the release is served

``test_mode`` and ``scan_en`` must be tied low in functional use. In shift mode each partition has 8 scan chains (``scan_in[8N+7:8N]`` of the top for ``u_portN``) and the top has 24 of its own (bits 64 to 87); chains are stitched by location inside one clock tree each, and ASAP7's scan flop has only an inverting output, so a chain may invert.

While ``test_mode`` is 1 every register runs on scan_clk, and the PHY and the fabric never see that clock. What each side must do in test:

.. list-table::
   :header-rows: 1

   * - Ports
     - Shift (``scan_en`` 1)
     - Capture (``scan_en`` 0, one scan_clk pulse)
     - Timed in shift against
   * - ``scan_in``, ``scan_out``
     - the tester shifts the chains
     - the tester holds ``scan_in``
     - scan_clk, 5,000 ps of 10,000 outside, from the mean scan_clk arrival at the top's own registers
   * - ``pcs_tx_*``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - carry chain data; the PHY and the fabric ignore them
     - the same
     - a bound of 450 ps (PCS) or 1,375 ps (AHB-Lite) from the launching register's clock pin, with no hold check
   * - ``pcs_rx_*`` and the other AHB-Lite inputs
     - free, since every scan flop takes its scan input
     - held steady by the PHY and the fabric, and captured
     - held by case analysis
   * - ``hresetn``
     - held at 1 by the fabric
     - held at 1
     - held by case analysis
   * - ``core_rst_n``, ``rx_rst_n_N``, ``tx_rst_n``, ``ocs_link_up``
     - released
     - released, unless a pattern asks for a reset
     - their functional bounds, with no hold check

In the functional mode each port's budget counts from the mean arrival of its clock at the top's own registers that face the port: the PCS receive registers for ``pcs_rx_N``, the eight ports' transmit registers for ``pcs_tx_data_N`` and ``pcs_tx_valid_N``, and ``ahb_slave`` for the AHB-Lite port. These are the latencies given under PCS clocks. The flat run of ``make measure`` counts the budgets from the same registers in both modes.

Views
-----

``make handoff`` writes the hand-off folder ``build/handoff`` from the final layouts of both levels, and never starts a flow stage (``scripts/handoff.mk``). Each level has its GDS (``fwd_top.gds`` is the merge, with the partitions in place; ``fwd_port.gds`` stands beside it), its netlist, its abstract, its timing views ``<level>_ss.lib``, ``_tt.lib`` and ``_ff.lib`` for the functional mode and ``<level>_shift_*.lib`` for shift, its parasitics at SS, TT and FF, and its constraints of both modes. The top's shift views are for timing the tester's scan ports against scan_clk; the partition's shift views go with the top's netlist and shift constraints, since in shift each partition runs on scan_clk behind its own clock muxes. Every timing view is written in a session with its corner alone loaded and from constraints that drive no input (``constraints/<level>.<mode>.views.sdc``): the partition's by the flow (``flow/views.tcl``), the same files that the top was built and signed off with, and the top's by the hand-off. The parasitics are sign-off's extraction where sign-off read that very layout, else the flow's; the kit has one set of extraction rules, so the three corners hold the same extraction. The constraints are the committed SDC resolved by ``write_sdc`` on the final layout with the three corners loaded, so that no flow variable or helper is left, each port budget counts from the register clock pin nearest the mean arrival at every corner, and times are in ps and capacitances in fF (``set_units`` checks them against the reader's libraries); each is read back from the hand-off's netlist and parasitics alone and must give the layout's slack. ``MANIFEST.rst`` lists each file with its size, what it is, and the stage and commit that made it, and ``SHA256SUMS`` its sum.

Hold cells
----------

The hand-off's ``reports/hold_buffers.rst`` gives each level's hold cells at FF, grouped by the ends that they serve, with where they sit and the worst FF hold slack of those ends in each mode. Hold cells are hold repair's buffers, the route stage's fixed delays in front of the partitions' scan inputs, the eco stage's shift hold cells in front of partition inputs (``hold_shift*``, ``flow/eco.tcl``) and any other cell of the top's hold-only masters (``scripts/hold_cells.tcl``). Excerpt, from run 018's layouts (sign-off's FF extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - Ends served
     - Hold cells
     - Share of cell area
     - Where they sit
     - FF hold slack, func / shift (ps)
   * - fwd_top
     - PCS receive registers, from the pcs_rx ports
     - 2,056
     - 1.51%
     - in the PCS bands at the die edges
     - +11.5 / untimed
   * - fwd_top
     - crossbar input registers, from the partitions' xbar_src pins
     - 2,401
     - 1.43%
     - centre, among the partitions' spine pins
     - +43.9 / +62.6
   * - fwd_top
     - PCS transmit outputs, from the top's PCS transmit registers (ports 0, 4 and 6)
     - 499
     - 0.24%
     - in the PCS bands, west half
     - +53.4 / untimed
   * - fwd_top
     - PCS transmit registers, from the partitions' pcs_tx pins
     - 285
     - 0.16%
     - in the PCS bands, mostly south
     - +80.1 / +91.1
   * - fwd_top
     - AHB slave and registers
     - 263
     - 0.17%
     - west
     - +5.3 / +31.8
   * - fwd_top
     - scan chains, partition scan inputs (128 fixed delays), SRAM inputs, path table and the rest
     - 773
     - 0.45%
     - centre and west
     -
   * - fwd_top
     - all
     - 6,277 (470.9 um2 of 11,884.9)
     - 3.96% of 7%
     -
     -
   * - fwd_port
     - SRAM inputs, from ingress and alloc_grant_vc
     - 959
     - 1.36%
     - south-west and west, at the register files
     - +9.6 / +4.8
   * - fwd_port
     - receive gearbox registers, from pcs_rx_data
     - 742
     - 1.03%
     - north-west, at the PCS pins
     - +16.7 / +14.5
   * - fwd_port
     - spine input registers, from xbar_dst_flit
     - 626
     - 0.94%
     - along the south (spine) edge
     - +20.9 / +16.1
   * - fwd_port
     - ingress registers, from the receive FIFO and table_rsp_entry
     - 304
     - 0.44%
     - south and south-west
     - +23.2 / +18.5
   * - fwd_port
     - FIFOs, scan chains and the rest; PCS transmit and spine outputs take none
     - 93
     - 0.12%
     -
     -
   * - fwd_port
     - all
     - 2,724 (228.8 um2 of 5,866.0)
     - 3.90% of 7%
     -
     -

The top's hold cells are 3.96% of its cell area, within release 1.0's 4.98%. The 499 cells on the PCS transmit outputs exceed the specification's 100 (``doc/spec.rst``, section Targets): they sit on the outputs of ports 0 (181), 4 (253) and 6 (65), whose transmit trees come out earliest, and those outputs keep 53.4 ps of hold slack at FF with them. The outputs meet their budgets with them, with at least 136.0 ps of setup slack at SS.

Open items
----------

``make signoff`` from a clean checkout of commit ``eb175d9`` (run 018) gave SIGNOFF PASS at both levels, and the hand-off was written. The design is still not signed off, because two of the project's own figures miss their targets and stand in ``signoff/pending``:

- The PCS transmit outputs carry 499 hold cells against the specification's 100 (section Hold cells above).
- The table_choice group of the partition keeps 32.9 ps of routed setup slack at SS, under the 42.5 ps below which ``doc/skew.rst`` gives a group a clock offset, and it has none. Its setup is met, and the partition passes sign-off with it.

Release 1.1 (commit ``3808b26``, run 014) was signed off on the 351.648 x 472.500 um die, and release 1.0 (commit ``31e4d96``, run 013) on the 410.400 x 510.300 um die. Releases after them were not signed off at the top. The other item in ``signoff/pending`` is the router's own check, which counts 40 unconstrained endpoints at the top, every one of them an asynchronous input bounded by ``set_max_delay`` or an AHB input that nothing reads, which sign-off's constrained check accepts (``runs/010-shift-ports-fill.rst``). Figures that rest on the SRAMs' typical-only views (paths that start or end at an SRAM, and the SRAMs' share of the power) are estimates.
