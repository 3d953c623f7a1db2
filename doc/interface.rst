Maypop-FWD interfaces
=====================

This document gives what is seen at the ports of ``fwd_top`` and of the port partition ``fwd_port``, and at the registers, in enough detail to verify the design from it. The flit format, the forwarding rules and the register map are in the specification (``doc/spec.rst``).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - core_clk, core_rst_n
     - in
     -
     - core clock (850 ps) and its asynchronous active-low reset
   * - tx_clk, tx_rst_n
     - in
     -
     - transmit clock (1,280 ps) of every port and its reset
   * - hclk, hresetn
     - in
     -
     - AHB-Lite clock (2,500 ps) and its reset, released on an hclk edge
   * - rx_clk_N, rx_rst_n_N
     - in
     -
     - recovered clock (1,280 ps) of port N and its reset
   * - pcs_rx_data_N[255:0], pcs_rx_valid_N
     - in
     - rx_clk_N
     - received PCS word of port N, registered at the top and passed to ``u_portN`` one rx_clk_N cycle later
   * - pcs_tx_data_N[255:0], pcs_tx_valid_N
     - out
     - tx_clk
     - transmitted PCS word of port N, from a register at the top that takes the partition's word one tx_clk cycle later
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0], ahb_hready
     - in
     - hclk
     - AHB-Lite slave inputs; ``ahb_hburst`` and ``ahb_hprot`` are not used
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ocs_link_up[7:0]
     - in
     - asynchronous
     - link state from the optical circuit layer, one bit per output
   * - scan_clk, test_mode, scan_en
     - in
     -
     - test clock and mode controls; 0 in functional mode
   * - scan_in[87:0], scan_out[87:0]
     - in, out
     - scan_clk
     - chains 8N to 8N+7 belong to ``u_portN``, 64 to 87 to the top

Port partition ports
--------------------

Every output of ``fwd_port`` towards the spine comes straight from a register clocked by core_clk, and the top registers every such input before use. One input of the partition is used without a register of its own: ``alloc_grant_*``, which addresses the VC buffer SRAM in the cycle in which it arrives.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - rx_clk, rx_rst_n, pcs_rx_data[255:0], pcs_rx_valid
     - in
     - PCS receive, outer edge
   * - pcs_tx_data[255:0], pcs_tx_valid
     - out
     - PCS transmit on tx_clk, outer edge
   * - core_clk, core_rst_n, tx_clk, tx_rst_n
     - in
     - clocks and resets from the spine
   * - alloc_req_valid, alloc_req_vc[1:0], alloc_req_port[2:0]
     - out
     - a one-cycle pulse in the cycle after a flit is written into the VC buffer, with its VC and output port
   * - alloc_grant_valid, alloc_grant_vc[1:0]
     - in
     - a one-cycle pulse that sends the head flit of that VC to the crossbar
   * - alloc_credit_inc[1:0]
     - out
     - transmit FIFO slots freed, 0 to 3 in a cycle
   * - alloc_tx_ready
     - out
     - 0 while the transmit side is in reset or flushing; see the specification, section Transmit reset and credits
   * - xbar_src_valid, xbar_src_flit[FLIT_W-1:0]
     - out
     - the granted flit, exactly two cycles after its ``alloc_grant_valid``
   * - xbar_dst_valid, xbar_dst_flit[FLIT_W-1:0]
     - in
     - a flit for this output; written into the transmit FIFO two cycles later
   * - table_req_valid, table_req_dest[10:0]
     - out
     - a one-cycle pulse, a table lookup for one flit; at most one per cycle, any number outstanding, answered in order
   * - table_rsp_valid, table_rsp_entry[63:0]
     - in
     - a one-cycle pulse with the entry ``{label1, label0}``, for the oldest lookup not yet answered
   * - link_up[7:0]
     - in
     - effective link mask
   * - stat_rx_flit, stat_tx_flit, stat_drop_crc, stat_drop_hop, stat_drop_label, stat_drop_vc, stat_drop_flush, stat_slip
     - out
     - one-cycle pulses, one per counted event
   * - stat_drop_rx_full[1:0]
     - out
     - receive-FIFO drops in this cycle, 0 to 3
   * - stat_aligned
     - out
     - level; the port's flit alignment is locked
   * - scan_clk, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - in, out
     - test; ``scan_out`` is 0 in the RTL and driven by the chains after scan insertion

AHB-Lite transfers
------------------

The slave accepts single 32-bit transfers (``ahb_hsize`` 2) at word-aligned addresses; bursts are taken as a sequence of single transfers, so only ``ahb_htrans[1]`` is read: SEQ acts as NONSEQ and BUSY as IDLE. Every accepted transfer has wait states while it crosses to core_clk and back, typically 4 to 6 hclk cycles. A refused transfer gets the two-cycle ERROR response: ``ahb_hresp`` is 1 with ``ahb_hreadyout`` 0 in the first cycle and 1 in the second. Read data is valid in the cycle in which ``ahb_hreadyout`` rises with ``ahb_hresp`` 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several inputs send to one output in the same cycle
     - One is granted each cycle, by the output's eight-way round robin. Every requesting input is granted within eight grants of that output. Flits of one input and VC keep their order; the order between inputs is free.
   * - Several VCs of one input are eligible
     - One VC is chosen each cycle by the input's round robin, which moves only when that input is granted.
   * - Several ports look up entries in one bank
     - The bank serves one lookup per cycle by its round robin over the nine requesters; each requester is served within nine accesses of that bank. Lookups in different banks proceed in parallel. A port's lookups are served in the order in which it sent them, so a lookup to a free bank waits behind an earlier lookup of the same port to a busy one.
   * - An AHB table write and a lookup of the same entry
     - The bank serves them in its round-robin order. The lookup returns either the whole old entry or the whole new one, never a mix of halves. A lookup that starts after the write's OKAY response returns the new entry.
   * - A link changes while a flit is in flight
     - A flit is judged by the link mask of the cycle in which its check is made (its leading hop at ingress cycle 1, a table entry at the label choice). A flit already past its check keeps its decision and is delivered to its output even if that link has gone down since.
   * - An AHB access while the core is in reset
     - ERROR, without effect. In the window from the release of ``core_rst_n`` until the slave sees the core out of reset (at most 4 hclk and 4 core_clk cycles), a transfer gets either ERROR without effect or OKAY with effect.
   * - An AHB access in the first hclk cycle after ``hresetn`` rises
     - Served, with extra wait states if the handshake of a transfer cut by the reset is still closing. A transfer cut by ``hresetn`` may or may not have taken effect.
   * - A flit arrives while its VC is full
     - Dropped and counted in ``DROP_VC_FULL``; flits already in the VC are not affected.
   * - A PCS word arrives while the receive FIFO is full
     - The flit that it completes is dropped whole and counted in ``DROP_RX_FULL``.
   * - A transmit reset while flits are granted to that output
     - Flits in the transmit FIFO are lost uncounted; flits that arrive during the flush are dropped and counted in ``DROP_TX_FLUSH``; no credit is lost.

Latency
-------

At ``FLIT_W`` 192 and the functional clocks, the tx_clk cycle in which a flit's last word is at its output's ``pcs_tx_data`` starts at most 3 rx_clk, 17 core_clk and 5 tx_clk cycles (24.7 ns) after the rx_clk edge that samples that flit's last word at ``pcs_rx_data_N``, when the flit meets no other data flit at its input or its output. Of these, 3 rx_clk and 5 core_clk cycles bring it to the start of its receive-FIFO read, the pipeline takes 12 core_clk cycles to the transmit-FIFO write (specification, section Pipeline), and 5 tx_clk cycles bring it to the top's transmit register. A fallback adds 6 core_clk cycles when its bank has no other request. The bound holds whatever the sender sends after the flit, because a flit that opens a receive-FIFO entry is written in the next rx_clk cycle, with the flit that the next word completes or alone when that cycle brings no valid word.
