Integration notes
=================

Maypop-FWD is delivered as the routed top ``fwd_top`` with eight instances of the hardened partition ``fwd_port``. This page gives what chip integration needs beyond the ports and registers, which are in ``doc/interface.rst``. Figures are those of run 008 in ``runs/``: clock latencies from the router's own extraction, the static drop from the sign-off command. They rest on typical-only SRAM views.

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
     - 79.056 x 157.680
     - 12,466
     - M1 to M6
     - VDD and VSS pins on M6
   * - fwd_top
     - 410.400 x 510.300
     - 209,427
     - M1 to M7 for signals
     - mesh on M7 to M9, fed from bumps at a 40 um pitch

Ports 0 to 3 sit on the north edge in R0 and ports 4 to 7 on the south edge in MX, so each partition's PCS pins face the die edge and its spine pins face the centre. A band of rows 16.2 um high between each row of partitions and the die edge holds the top's PCS registers and their port buffers, and each PCS port sits on the die edge straight outside the partition pin that its register feeds or is fed by. The clocks (scan_clk included), resets, AHB-Lite port and ``ocs_link_up`` enter on the west edge of the top, and the other test ports on the east edge.

PCS clocks
----------

The PCS budgets of 830 ps count from the mean clock arrival at the top's PCS registers, so the PHY's clocks must be balanced to the latency that the block's own trees add from the top pins to those registers. Balance the PHY's rx_clk of each port and its tx_clk to these values (run 008, router's extraction):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS mean (ps)
     - SS latest (ps)
     - FF mean (ps)
     - FF latest (ps)
   * - rx_clk_0 to rx_clk_7
     - 205.1 to 219.2
     - 225.0 to 239.8
     - 108.6 to 117.1
     - 119.2 to 127.5
   * - tx_clk
     - 533.7
     - 587.9
     - 307.1
     - 339.9

Each port's values are in ``build/fwd_top/reports/final.figures`` (``latency_rx_clk_N_*``). The PCS paths must then be checked at chip level with these latencies on the PHY side.

Core clock
----------

A partition's core_clk and tx_clk trees are built to 260 ps at SS, its rx_clk tree to at most 250 ps, and its timing views carry the built latency at each corner. The top builds its own registers to the partition pin arrival plus that latency, so the registers of both levels meet within the skew limit of 120 ps. In run 008 the partition pins are reached at about 305 ps (SS) from the top pin by the tree stage's estimate, the top's core_clk registers at 533.8 ps mean and 588.8 ps latest (SS), and flat across both levels the latest core_clk register at 603.6 ps with 28.9 ps of skew at SS and 40.0 ps at FF (``make measure``).

Power
-----

The top's supply mesh runs on M7 to M9 and must be fed from a bump array with a 40 um pitch on each rail, VDD and VSS in a checkerboard. Measured from the die's lower left corner, the VDD bumps stand at x = 15 + 40i um and y = 35 + 40j um, and the VSS bumps at x = 35 + 40i um and y = 15 + 40j um, which gives 120 VDD and 130 VSS bumps on the die. Each bump's pad (16 um) lands on a group of four 2 um M9 straps of its rail, which run the die's height at a 4.4 um step. Below them, M8 carries two 2 um straps of each rail every 20 um, and M7 a 0.544 um strap of each rail every 5.4 um, which joins the partitions' M6 supply pins.

With the partitions' power drawn through the top's grid (558 mW in all at the typical corner), the static drop is 1.50% on VDD and 1.47% on VSS at the top, against its share of 2.4%, and 0.33% inside a partition, against 0.5% (run 008, sign-off command). The worst nodes are the partitions' supply pins.

Resets and modes
----------------

Each clock domain has its own active-low reset, and the resets can be asserted and released in any order and alone. Each is asserted asynchronously and released through a synchronizer in its own domain, so you need not align a release with any clock; ``hresetn`` is the exception, since ``ahb_slave`` takes it as a synchronous reset on hclk, and it must be released on an hclk edge within the AHB-Lite input budget. Hold each reset low for at least its minimum length (``doc/spec.rst``, section Resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What the ports show
   * - ``core_rst_n``
     - 64 cycles of the slowest of core_clk, rx_clk, tx_clk and hclk
     - the core's registers, counters and link overrides clear, and both FIFOs of every port flush from their other sides; an AHB access gets ERROR without effect; the table keeps its contents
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

In the functional mode each port's budget counts from the mean arrival of its clock at the top's own registers that face the port: the PCS registers for ``pcs_rx_N`` and ``pcs_tx``, ``ahb_slave`` for the AHB-Lite port. These are the latencies given under PCS clocks. The flat run of ``make measure`` counts the budgets from the same registers in both modes.

Views
-----

``make handoff`` writes the hand-off folder ``build/handoff`` from the final layouts of both levels, and never starts a flow stage (``scripts/handoff.mk``). Each level has its GDS (``fwd_top.gds`` is the merge, with the partitions in place; ``fwd_port.gds`` stands beside it), its netlist, its abstract, its timing views ``<level>_ss.lib``, ``_tt.lib`` and ``_ff.lib`` for the functional mode and ``<level>_shift_*.lib`` for shift, its parasitics at SS, TT and FF, and its constraints of both modes. The top's shift views are for timing the tester's scan ports against scan_clk; the partition's shift views go with the top's netlist and shift constraints, since in shift each partition runs on scan_clk behind its own clock muxes. Every timing view is written in a session with its corner alone loaded and from constraints that drive no input (``constraints/<level>.<mode>.views.sdc``): the partition's by the flow (``flow/views.tcl``), the same files that the top was built and signed off with, and the top's by the hand-off. The parasitics are sign-off's extraction where sign-off read that very layout, else the flow's; the kit has one set of extraction rules, so the three corners hold the same extraction. The constraints are the committed SDC resolved by ``write_sdc`` on the final layout with the three corners loaded, so that no flow variable or helper is left, each port budget counts from the register clock pin nearest the mean arrival at every corner, and times are in ps and capacitances in fF (``set_units`` checks them against the reader's libraries); each is read back from the hand-off's netlist and parasitics alone and must give the layout's slack. ``MANIFEST.rst`` lists each file with its size, what it is, and the stage and commit that made it, and ``SHA256SUMS`` its sum.

Hold cells
----------

The hand-off's ``reports/hold_buffers.rst`` gives each level's hold cells at FF, grouped by the ends that they serve, with where they sit and the worst FF hold slack of those ends in each mode. Hold cells are hold repair's buffers, the route stage's fixed delays in front of the partitions' scan inputs and any other cell of the top's hold-only masters (``scripts/hold_cells.tcl``). Excerpt, from run 008's layouts (sign-off's FF extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - Ends served
     - Hold cells
     - Share of cell area
     - Where they sit
     - FF hold slack, func / shift (ps)
   * - fwd_top
     - PCS transmit registers, from the partitions' pcs_tx pins
     - 2,750
     - 2.05%
     - in the PCS bands at the north and south edges
     - +62.1 / +85.7
   * - fwd_top
     - PCS receive registers, from the pcs_rx ports
     - 2,056
     - 1.54%
     - in the PCS bands
     - +14.1 / untimed
   * - fwd_top
     - PCS transmit outputs
     - 2,312
     - 1.26%
     - in the PCS bands
     - +25.6 / +17.4
   * - fwd_top
     - crossbar input registers, from the partitions' xbar_src pins
     - 986
     - 0.67%
     - centre, among the partitions' spine pins
     - +20.8 / +81.4
   * - fwd_top
     - scan chains, partition scan inputs (128 fixed delays), AHB, SRAM inputs and the rest
     - 846
     - 0.51%
     - centre and west
     - 
   * - fwd_top
     - partition spine inputs
     - 0
     - 0%
     - 
     - 
   * - fwd_top
     - all
     - 8,950 (704.6 um2 of 11,693.0)
     - 6.03% of 7%
     - 
     - 
   * - fwd_port
     - spine input registers, from xbar_dst_flit
     - 759
     - 1.06%
     - along the south (spine) edge
     - +26.7 / +18.4
   * - fwd_port
     - SRAM inputs, from ingress
     - 705
     - 0.92%
     - south half, at the register files
     - +12.2 / +10.2
   * - fwd_port
     - receive gearbox registers, from pcs_rx_data
     - 511
     - 0.76%
     - north-west, at the PCS pins
     - +10.1 / +18.8
   * - fwd_port
     - ingress registers, from the receive FIFO and table_rsp_entry
     - 525
     - 0.69%
     - south and west
     - +26.6 / +18.3
   * - fwd_port
     - FIFOs, scan chains and the rest; PCS transmit and spine outputs take none
     - 85
     - 0.10%
     - 
     - 
   * - fwd_port
     - all
     - 2,585 (238.6 um2 of 6,740.1)
     - 3.54% of 7%
     - 
     - 
