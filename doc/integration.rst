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

Each reset must be held low for the minimum length in the specification (section Resets). ``test_mode`` and ``scan_en`` must be tied low in functional use. In shift mode each partition has 8 scan chains (``scan_in[8N+7:8N]`` of the top for ``u_portN``) and the top has 24 of its own (bits 64 to 87); chains are stitched by location inside one clock tree each, and ASAP7's scan flop has only an inverting output, so a chain may invert.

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

``make gds`` writes the partition's abstract ``build/fwd_port/views/fwd_port.lef`` and its timing views ``fwd_port_ss.lib``, ``fwd_port_tt.lib`` and ``fwd_port_ff.lib`` for the functional mode and ``fwd_port_shift_*.lib`` for shift mode, each written in a session with one corner loaded and from constraints without driving cells on the clock ports. The top's GDS, DEF, netlist and parasitics are written beside its database.
