Maypop-FWD specification
========================

Maypop-FWD is the eight-port path-label forwarder of an optical pod switch. Each of its eight ports receives 256-bit PCS words at 781.25 MHz (200 Gb/s), packs them into flits of ``FLIT_W`` bits, and forwards every flit by the leading hop of the path label that the sender wrote into its header. Flits cross into the core clock, wait in four virtual channels (VCs) of the input port, pass an 8x8 crossbar and leave through the transmit clock of the output port. When the link that a flit names is down, an alternate-path table supplies a new label whose first hop is up. A 32-bit AHB-Lite port loads the table and the link overrides and reads the counters.

The design is built in ASAP7 as two levels. ``fwd_port`` is one port partition, hardened once and placed eight times (``u_port0`` to ``u_port7``). ``fwd_top`` holds the eight partitions, the allocator, the crossbar, the table, the AHB-Lite slave and the register block. ``FLIT_W`` is 192, set in ``rtl/fwd_pkg.sv`` from the cell counts of the first synthesis (section Size). The RTL also works at any multiple of 64 from 192 to 448, and the bench runs at 256, 384 and 448 as well (``make bench-widths``).

Flit
----

A flit is routed on its own and carries its own header and CRC. Bit ``FLIT_W-1`` is the first bit on the line.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - label
     - ``FLIT_W-1`` to ``FLIT_W-32``
     - eight 4-bit hops; hop 0 is ``label[31:28]`` and leads. 0 to 7 name an output port, 8 to 15 are invalid
   * - dest
     - ``FLIT_W-33`` to ``FLIT_W-43``
     - row of the alternate-path table
   * - vc
     - ``FLIT_W-44`` to ``FLIT_W-45``
     - virtual channel, kept from input to output
   * - kind
     - ``FLIT_W-46``
     - 1 for data, 0 for idle
   * - payload
     - ``FLIT_W-47`` to 32
     - ``FLIT_W-78`` bits, carried unchanged
   * - crc
     - 31 to 0
     - CRC-32 over bits ``FLIT_W-1`` to 32

The CRC uses the IEEE 802.3 polynomial 0x04C11DB7. The protected bits are shifted in from bit ``FLIT_W-1`` down to bit 32, most significant first, into a register preset to all ones; there is no bit reflection, and the register is inverted to give the CRC. These are the parameters that are usually listed as CRC-32/BZIP2. ``fwd_pkg::crc_of`` is the reference definition.

An idle flit has every field zero except its CRC (``fwd_pkg::idle_flit``). Idle flits fill the PCS stream where no data flit is ready. A receiver takes every flit whose kind bit is 0 as idle, whatever its other fields. It checks the CRC of an idle flit for alignment and then discards it, so an idle flit with a good CRC is neither forwarded nor counted.

PCS words
---------

Flits are packed into the 256-bit words of a port without gaps, first bit first: bit 255 of a word follows bit 0 of the word before. At ``FLIT_W`` 192 four flits fill three words, at 256 a flit is one word, and at 384 two flits fill three words. Words are transferred on every rising edge of the port's clock at which ``pcs_rx_valid`` (``pcs_tx_valid``) is 1; a word with valid 0 carries nothing and leaves no gap in the bit stream.

Forwarding
----------

Each data flit read from the receive FIFO is judged once, in this order:

#. CRC. A flit whose CRC does not match is dropped and counted in ``DROP_CRC``. It also counts towards alignment loss.
#. Kind. A good idle flit is discarded.
#. Hop. A data flit whose hop 0 is 8 to 15 is dropped and counted in ``DROP_HOP``.
#. Link. If the link of hop 0 is up in the link mask of that cycle, the flit goes to output ``hop0`` with its label popped: the label shifts left by one hop and the vacated hop 7 reads 15 (``label' = {label[27:0], 4'hF}``).
#. Fallback. Otherwise the flit reads its table entry ``{label1, label0}`` at row ``dest``. With the link mask of the cycle in which the entry is judged, ``label0`` is taken if its hop 0 is 0 to 7 and up, else ``label1`` under the same test, else the flit is dropped and counted in ``DROP_NO_LABEL``. The chosen label is popped and replaces the flit's label, and the flit goes to that label's hop 0.
#. VC space. A flit whose VC at its input already holds 32 flits when it is written is dropped and counted in ``DROP_VC_FULL``.

A forwarded flit leaves with a valid CRC. The CRC is not recomputed: because the label lies at a fixed distance from the CRC, the new CRC is the old one XOR a fixed 32x32 linear map of ``old_label XOR new_label`` (``fwd_pkg::crc_label_delta``). A flit whose CRC was bad is never patched, so an error is never hidden.

Order is kept within each input and VC: two flits of one VC at one input leave their output in the order in which they arrived, whether either took the table or not. Nothing is promised between VCs or between inputs.

Pipeline
--------

Every port reads at most one flit from its receive FIFO and writes at most one flit into its transmit FIFO in each core cycle. The table below counts core cycles from the receive-FIFO read (cycle 0); in each row the flit is captured, at the end of the cycle, by the register or memory named.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ingress
     - rx_fifo read into the ingress register
   * - 1
     - ingress
     - CRC partial sums, header decode, link check of hop 0
   * - 2
     - ingress
     - CRC compare, pop, patch, drop decision; table request for a fallback flit
   * - 3
     - vc_buffer
     - SRAM write; output port and VC announced to the allocator
   * - 4
     - allocator
     - request held at the top
   * - 5
     - allocator
     - grant loop; grant registered
   * - 6
     - vc_buffer
     - grant at the partition, SRAM read address
   * - 7
     - vc_buffer
     - SRAM read data into the partition's crossbar register
   * - 8
     - crossbar
     - crossbar input register at the spine
   * - 9
     - crossbar
     - crossbar output register
   * - 10
     - fwd_port
     - destination partition input register
   * - 11
     - tx_fifo
     - transmit FIFO write

Without contention a flit that needs no table takes at most 12 core cycles from the receive-FIFO read to the transmit-FIFO write.

A fallback flit sends its table request in cycle 2, when it is accepted, and goes into the hold queue. Its lookup then takes the cycles below, counted from the same read:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 3
     - path_table
     - request register of the port at the top
   * - 4
     - path_table
     - head register of the port's request queue
   * - 5
     - path_table
     - bank round robin; bank addressed
   * - 6
     - path_table
     - bank read into the response register
   * - 7
     - label_choice
     - response register of the partition
   * - 8
     - label_choice, ingress
     - label choice with the link mask of this cycle, pop and CRC patch; the flit leaves the hold queue into the write stage
   * - 9
     - vc_buffer
     - SRAM write in place of cycle 3

A fallback therefore adds 6 cycles when its bank serves its request in the cycle after it reaches the head register, against the 7 that the target allows. A wait for the bank comes on top and counts as contention. A fallback takes no write cycle of the port other than its own, so the port keeps reading one flit per cycle while lookups are under way.

Hold queue
----------

Every accepted flit that needs the table goes into ``hold_queue``, and so does every accepted flit that finds the queue not empty. A flit goes straight to the write stage only when it needs no table and the queue is empty. The head leaves the queue into the write stage when it needs no table, or when its label choice is ready. At most one flit leaves per cycle, and a flit that goes straight to the write stage finds the queue empty, so the single write port of the vc_buffer is never asked for two writes in one cycle. Because every flit behind a queued flit is queued as well, writes keep arrival order across all VCs of the input, which is stronger than the order that is promised.

The table flits of an input send their requests in the order in which they enter the queue, at most one per cycle, and the top answers a port's requests in the same order (section Alternate-path table). The responses therefore arrive in the order of the table flits in the queue, and the head, being the oldest, takes the oldest choice. A choice is made in the cycle after its response is registered. It is used in that cycle if its flit is the head and no older choice waits, and otherwise it waits in the choice queue of ``label_choice`` (``CHOICE_DEPTH`` entries of 32 bits: the drop flag and bits 30 to 0 of the chosen label, from which the output port and the popped label follow). A table flit that leaves with a drop choice is counted in ``DROP_NO_LABEL`` and not written.

A table flit enters the queue with the contribution of its whole label removed from its CRC (the CRC XOR ``crc_label_delta(label)``), and leaves with the contribution of the popped new label added. Because the patch is linear in the label, this gives the same CRC as patching the difference between the old label and the new one.

The queue holds ``HOLD_DEPTH`` flits, 8 at every ``FLIT_W``. With the banks free no flit stays in it for more than 6 cycles. Let flit k of an input be accepted in cycle a(k) and leave the queue in cycle L(k). A flit that needs no table can leave in cycle a(k) + 1 and a table flit in cycle a(k) + 6, and the queue lets one flit leave per cycle, so L(k) is the later of that cycle and L(k-1) + 1. Since a(k) is at least a(k-1) + 1, L(k) ≤ a(k) + 6 follows for every k by induction. At one accepted flit per cycle the queue therefore holds the flits of the last 6 cycles, and 5 once the head of the cycle has left. Ingress reads the receive FIFO only while the flits that remain in the queue after this cycle's departure, together with the flits in its first two stages, whose verdicts are not known yet, leave room for the flit that it reads:

``count - leaving + stage0 + stage1 < HOLD_DEPTH``

At one read per cycle the left side is 5 + 2 = 7, so 8 entries let a port read in every cycle whichever of its flits need the table, as long as their banks are free. The bound is the same at every width, because the target of one flit per core cycle holds at every width, and the saturation run brings more than one flit per core cycle at 448 as well. At line rate, 0.886 flits per core cycle at ``FLIT_W`` 192 and 0.443 at 384, the condition always holds.

The choice queue holds ``CHOICE_DEPTH`` = ``HOLD_DEPTH - 1`` = 7 choices. The kept choices belong to different table flits in the hold queue, and a flit that enters the queue in a cycle owns none, because its response is still 5 cycles away. In a cycle that keeps a choice while others are kept already, the head leaves, since it either needs no table or takes the oldest kept choice. At most 7 flits that can own a choice then remain, so at most 7 choices are kept. With the banks free no choice is kept.

When a bank is busy, the head waits for its choice, the queue fills and ingress stops reading. The receive FIFO takes the difference, and a flit that it cannot take is counted in ``DROP_RX_FULL``. Lookups of several ports to one bank are contention, and so is a lookup that waits in its port's request queue behind an earlier lookup of that port to a busy bank.

A flit that waits in the hold queue behind an earlier flit of its input, of its own VC or another, is in contention, so the 12-cycle bound does not apply to it. A flit that needs no table and finds the queue empty goes straight to the write stage, and the bound applies to it.

VC buffer
---------

Each input keeps four VCs of 32 flits in ``FLIT_W/64`` two-port ``fakeregfile_128x64`` SRAMs, each holding one 64-bit slice of every flit at address ``vc * 32 + slot``. The write and read pointers of each VC are kept in flip-flops. A write to a VC that holds 32 flits is dropped (tail drop). When a flit is written, the partition announces it to the allocator with its VC and output port. A grant names a VC of that input; the partition reads the head flit of that VC and sends it to the crossbar. The same word is never written and read in one cycle, because a flit is granted two cycles after its write at the earliest.

Allocator
---------

The allocator at the top is separable and input first, and allocates once per core cycle:

#. For every input, the VCs whose head flit has an output with at least one credit and whose output is ready (not in transmit reset) are eligible. A round robin over the four VCs, with a one-hot pointer per input that moves past the VC it picked, chooses one of them, and the input requests that VC's output.
#. For every output, an eight-way round robin over the requesting inputs, with a one-hot pointer per output that moves past the input it granted, grants one.
#. A grant takes one credit from its output in the same cycle and removes the head entry of that input and VC.

To know the next head in the cycle after a grant without a round trip to the partition, the top keeps a copy of the output ports of the flits queued in every input and VC (32 entries of 3 bits) with the first two entries in registers. Credits are kept per output as a count from 0 to 16 together with a registered look-ahead flag (at least one credit), which is computed for both outcomes of the grant and selected by it, so that the count arithmetic never lies on the grant loop. One flag is enough because the count is exact in every cycle. Every register that a grant changes (pointers, queue heads, flags) has both outcomes prepared before the grant and only selects between them. The VC pointer of an input moves only when its request is granted. Each output arbiter compares the requests pairwise against its one-hot pointer, which leaves one AND-OR level between the late requests and the grant. A request captured at the top can be granted in the next cycle, even when its queue was empty. The grant loop starts and ends at the same registers; scheduled clock skew cannot help it, and it is closed by logic depth alone, SLVT allowed.

Credits
-------

Each output has 16 credits, one for each slot of its transmit FIFO, counting flits that are granted but not yet written. A credit returns when the transmit side reads the flit out of the FIFO: the read pointer crosses back to the core clock through a two-flop synchronizer, the partition turns its advance into ``alloc_credit_inc`` (0 to 3 slots in a cycle), and the top adds it to the count.

An increment above 3 in one cycle is carried into the following cycles. The credit round trip at the functional clocks is derived from the pipeline. A grant in cycle 5 reaches the transmit FIFO at the end of cycle 11 (6 cycles, 5.1 ns). The write pointer crosses to tx_clk in two to three tx_clk cycles, the read takes one, so the slot is free about 4 tx_clk cycles (5.1 ns, 6 core cycles) after the write. The read pointer crosses back in two to three core cycles, the partition registers the increment and the top registers it again, two cycles more. The round trip is therefore 6 + 6 + 3 + 2 = 17 core cycles at most at the functional clocks; an output then drains 0.886 flits per core cycle at ``FLIT_W`` 192 because the line rate limits it, so 16 credits (16/17 = 0.94 flits per cycle) never limit the line. In the saturation run core_clk is 2.5 ns: the write pointer crossing and read take about 5 ns (2 core cycles) and the round trip is 6 + 2 + 3 + 2 = 13 core cycles, so 16 credits let an output take a flit in every cycle.

Transmit reset and credits
--------------------------

A transmit reset must not lose credits. While the transmit side of a partition is in reset or its FIFO is being flushed, the partition drives ``alloc_tx_ready`` low, and the allocator grants nothing to that output. Flits granted before the top saw ``alloc_tx_ready`` fall are still in flight for at most 8 cycles; the partition drops each of them at its transmit FIFO and counts it in ``DROP_TX_FLUSH``. The transmit FIFO stops writing in the cycle before ``alloc_tx_ready`` falls, so up to 9 flits of an output are counted for each transmit reset. The partition raises ``alloc_tx_ready`` again only when the flush handshake of the FIFO is complete and at least 12 core cycles have passed since it fell, and it sends no credit increment while it is low. When the top sees ``alloc_tx_ready`` rise, it loads that output's count with 16. The top stops granting one cycle after it registers the fall, so the last flit granted before it reaches the transmit FIFO at most 7 cycles after the partition's fall, inside the 12-cycle guard.

Crossbar
--------

The crossbar is an 8x8 switch of ``FLIT_W`` bits, registered at its inputs and outputs on the spine. The select of each output is taken from the grant pipeline, so the crossbar has no arbitration of its own. Each output carries at most one flit per cycle.

Alternate-path table
--------------------

The table holds 2,048 entries of 64 bits, ``{label1, label0}``, in eight ``fakeram_256x64`` banks: the bank is ``dest[2:0]`` and the row ``dest[10:3]``. A bank crossbar serves nine requesters: the eight ports and the register block. Each bank has a round robin over the requesters that want it and serves one access per cycle; different banks work in parallel.

A port's lookup is a one-cycle pulse on ``table_req_valid`` with its ``table_req_dest``, at most one per cycle, and the port sends one for every table flit that it accepts. The top registers each pulse and keeps the port's lookups in a request queue of ``HOLD_DEPTH`` entries in arrival order. Only the head of that queue, which is a register of its own, takes part in the bank's round robin, so a port's lookups are served in order. Every lookup returns ``table_rsp_valid`` with its entry exactly two cycles after its bank serves it, so responses come back in request order. Every lookup is written into the queue's slots as it arrives, and the head register takes the oldest one in the cycle in which the current head is served or the head is empty. With the slots empty that is the lookup in the request register itself, so a lookup is in the head register one cycle after the top registers it and is served in the next cycle if no other requester wants its bank, even when its port sends a lookup in every cycle. A lookup waits in the queue behind an earlier lookup of the same port that waits for its bank.

The request queue never overflows. A port has a lookup in the queue only for a table flit in its hold queue whose choice has not been made, and the hold queue holds at most ``HOLD_DEPTH`` flits.

The register block keeps one request outstanding and holds it until it is served. The top ignores its request for three cycles after serving it, because the register block sees the response two cycles after service and its held request still reaches the bank one cycle later. A table write is a single 64-bit access, so a lookup sees either the whole old entry or the whole new one, and the order between a lookup and a write to the same entry is that of the bank's round robin. The table is not cleared by any reset; an entry that was never written reads an undefined value.

Receive path
------------

``rx_gearbox`` registers each PCS word before use, because the 830 ps input budget leaves no time for the phase mux, then collects valid words and cuts flits from them, starting at the first valid word after its own reset. From then on it takes every valid word, so the cut follows the far end's flit phase until the next receive reset. ``rx_fifo`` carries complete flits from rx_clk to core_clk. At ``FLIT_W`` 256 and above it has 8 entries of one flit. Below 256 it has 4 entries of two flits and the pointers count entries. A whole flit that has no partner yet when a cycle brings no valid word is written alone in that cycle, in an entry whose flag (``word_single``) makes the read side move on after one flit, so a flit never waits for a later word. A complete flit that finds the FIFO full is dropped whole and counted in ``DROP_RX_FULL``, and a word is never written in part.

Valid words that arrive while the receive side or the core is in reset, and until the flush of rx_fifo is done, are discarded. The gearbox still cuts them, so they keep the flit phase, and a flit that holds any bit of such a word is lost uncounted. Every other flit is forwarded, however long the far end pauses: below ``FLIT_W`` 256 an entry whose first flit is lost is written with its second flit alone.

Alignment
---------

The far end keeps its own flit phase, so alignment is never assumed from a reset. The alignment unit is ``gcd(256, FLIT_W)`` bits: 128 at ``FLIT_W`` 384, 64 at 192, 320 and 448, 256 at 256. There are ``FLIT_W / unit`` possible phases (3 at 384).

- After 16 consecutive flits with a bad CRC, ingress asks ``rx_gearbox`` through a toggle synchronizer to slip by one unit: the gearbox discards one unit of the stream at the next valid word. The count of bad flits then starts again from zero. Requests closer together than one word merge into one.
- After 8 consecutive flits with a good CRC (data or idle) the port reports aligned (``stat_aligned``, register ``PORT_STATUS``). A slip clears aligned. Bad flits short of a slip leave it set, and apart from a slip only a core reset or the port's receive reset clears it.
- Flits with a good CRC are forwarded whether the port reports aligned or not.

Only ``rx_rst_n_N`` clears the phase. It clears the gearbox and the slip toggle, which it reaches through a reset synchronizer of its own in the core domain. A core reset keeps the toggle, because the gearbox takes any change of it outside its own reset as a request. Every flush clears the counts of bad and good flits and the aligned flag, so after a core reset alone a port reports aligned again after 8 good flits, with no slip.

The threshold of 16 lies above the flits that can still be on their way from before a slip: 8 in rx_fifo, 3 in the gearbox (input word, partial buffer and output entry) and 3 in ingress, 14 in all. From any phase, a port that receives a continuous stream is aligned after at most ``(phases - 1) * (16 + 14) + 8`` flit times: 68 at ``FLIT_W`` 192 and 384, 8 at 256, which has one phase, and 188 at 448.

Transmit path
-------------

``tx_fifo`` carries flits from core_clk to tx_clk. It holds 16 slots of one flit at every width. Below ``FLIT_W`` 256 the transmit side reads two flits when two are ready, otherwise one flit and an idle flit, and even and odd slots have Gray counts of their own, so each count changes one bit at a time. Write-side pairing would leave an odd last flit in a half-filled entry and break the credit count. ``tx_gearbox`` cuts the flits into words and sends a word, with ``pcs_tx_valid`` 1, in every tx_clk cycle in which it has one. When the FIFO is empty and part of a word is filled, it appends an idle flit, and goes on appending idle flits until a word ends on a flit boundary; only then, if it holds nothing, does it send no word (``pcs_tx_valid`` 0). After a transmit reset the stream starts at a flit boundary. While the transmit side is in reset ``pcs_tx_valid`` is 0 at the top's port from the fifth rising edge of tx_clk after ``tx_rst_n`` falls: three edges for the partition's reset synchronizer and transmit register, one for the top's transmit register, and one of margin.

Link state
----------

``ocs_link_up[7:0]`` is asynchronous and passes a two-flop synchronizer in ``link_sync``. The effective mask is ``(synchronized OR LINK_FORCE_UP) AND NOT LINK_FORCE_DOWN``; it is registered at the top and sent to every partition as ``link_up``, where it is registered again. A link change reaches the partitions' link check 4 core cycles after the synchronizer output changes. A flit is judged by the mask of the cycle in which its check is made (cycle 1 for the leading hop, the label-choice cycle for a table entry); a flit already past that check keeps its decision.

Register map
------------

The AHB-Lite slave takes 32-bit transfers (``HSIZE`` 2) at word-aligned addresses. Each transfer crosses to core_clk through a held-data handshake, so every transfer has wait states. Reads of reserved bits return 0. A transfer to an unmapped address, of another size, or made while the core is in reset gets an ERROR response and has no effect. A transfer that a core reset meets ends in ERROR, or with the register block's response and read data if the slave saw them first. Writes to read-only registers are ignored with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ID
     - RO
     - ``0x4657`` in bits 31:16, ``FLIT_W`` in bits 15:0
   * - 0x0010
     - LINK_FORCE_UP
     - RW
     - bits 7:0, one per output; reset 0
   * - 0x0014
     - LINK_FORCE_DOWN
     - RW
     - bits 7:0; reset 0; wins over LINK_FORCE_UP
   * - 0x0018
     - LINK_STATE
     - RO
     - bits 7:0 synchronized ``ocs_link_up``, bits 15:8 effective mask
   * - 0x001C
     - PORT_STATUS
     - RO
     - bits 7:0 aligned per port, bits 15:8 ``alloc_tx_ready`` per port
   * - 0x0100 + 0x40 * p + 4 * k
     - counters of port p
     - RO
     - 32-bit, wrapping, cleared by the core reset; k as below
   * - 0x4000 + 8 * d
     - TABLE_LABEL0 of entry d
     - RW
     - write: staging register; read: ``label0`` of entry d from the bank
   * - 0x4004 + 8 * d
     - TABLE_LABEL1 of entry d
     - RW
     - write: entry d becomes ``{written word, staging register}``; read: ``label1`` of entry d

The counters of each port, by index k:

.. list-table::
   :header-rows: 1

   * - k
     - Name
     - Counts
   * - 0
     - RX_FLITS
     - data flits with a good CRC read by ingress
   * - 1
     - TX_FLITS
     - flits written into the port's transmit FIFO
   * - 2
     - DROP_RX_FULL
     - flits whose kind bit is 1 dropped because rx_fifo was full. The kind bit is read before the CRC is checked, so an idle flit lost there, good or bad, is counted nowhere
   * - 3
     - DROP_CRC
     - flits (data or idle) with a bad CRC
   * - 4
     - DROP_HOP
     - data flits whose hop 0 was invalid
   * - 5
     - DROP_NO_LABEL
     - fallback flits for which neither table label had an up first hop
   * - 6
     - DROP_VC_FULL
     - flits dropped because their VC was full
   * - 7
     - DROP_TX_FLUSH
     - flits that reached this output's transmit FIFO while it was flushed
   * - 8
     - SLIPS
     - alignment slips

Over any interval free of resets, the data flits that the senders offer equal the flits delivered plus the flits counted in DROP_RX_FULL, DROP_CRC, DROP_HOP, DROP_NO_LABEL, DROP_VC_FULL and DROP_TX_FLUSH, once every port is aligned and the design is drained. The balance is exact where every flit that arrives with a bad CRC is a data flit whose kind bit is still 1, since DROP_CRC also counts idle flits.

The table staging register is one register shared by all entries. A write of ``TABLE_LABEL1`` of entry d writes the 64-bit entry in one bank access. To change an entry, write ``TABLE_LABEL0`` and then ``TABLE_LABEL1`` of that entry.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - core_clk
     - 0.850 ns
     - chip PLL, west edge of the top
     - top and every partition
   * - rx_clk_0 to rx_clk_7 (``rx_clk`` in ``fwd_port``)
     - 1.280 ns
     - SerDes recovered clock of the port
     - the port's receive registers at the top, and its partition
   * - tx_clk
     - 1.280 ns
     - SerDes transmit PLL, west edge
     - the transmit registers at the top, and every partition
   * - hclk
     - 2.500 ns
     - fabric, west edge
     - ahb_slave
   * - scan_clk
     - 10.0 ns
     - tester
     - every register in shift mode

All clocks are asynchronous to one another. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

The PCS budgets count from the mean clock arrival at the port registers, so the PHY must see the same clock edge that those registers see. Every PCS word is therefore registered once at the top (``pcs_register``, one for the receive side and one for the transmit side of each port, each port with clock muxes of its own), in a band of rows between each row of partitions and the die edge, and the partition takes it one cycle later. The top's port registers are the ones from which the budgets count, at both levels of the hierarchy, and their built latency at each corner is handed over in the integration notes so that the chip can balance the PHY's clocks to it. A port's receive registers are clocked at its partition's receive registers' arrival, within 15 ps at the slow corner, so that the word passes between them without hold cells; each port's transmit mux takes tx_clk at its partition's pin, which puts the transmit registers ahead of the partition's, as a register that takes a word one cycle later needs. Inside a partition, the rx_clk tree is built to at most 250 ps at the slow corner from the partition pin, the core_clk tree to 285 ps, since its clock gates add a stage to the gated branches (section Clock gating), and the tx_clk tree to 280 ps, within 25 ps of core_clk and inside 235 to 285 ps. In shift both run on scan_clk, and the top's transmit registers must take a partition's words after its transmit registers launch them, so the partition's transmit registers sit with its core_clk registers.

Clock gating
~~~~~~~~~~~~

Storage that loads in few cycles is clocked through a clock gate, so that its flip-flops see no clock edge while they hold. Every gate is an instance of ``clock_gate`` (``rtl/clock_gate.sv``), which wraps the kit's integrated clock gate ``ICGx4_ASAP7_75t_R``: the enable is latched while the clock is low, and the gated clock is the clock ANDed with the latched enable, so it cannot glitch. ``scan_en`` drives the gate's test enable, so in shift every gate passes its clock and every chain shifts. In capture (``test_mode`` 1, ``scan_en`` 0) the gates follow their functional enables, as in ``func``. A gated register has no hold multiplexer: it loads in every cycle in which its clock runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock
     - Gates
     - Enable
   * - ``tx_fifo``
     - 16 slots of ``FLIT_W`` bits (``mem``)
     - core_clk
     - 16
     - a write (``write``) to that slot (``wr_bin``)
   * - ``rx_fifo``
     - 4 entries of two flits and their single-flit flags (``mem``, ``word_single``)
     - rx_clk
     - 4
     - a write (``write``) to that entry (``wr_bin``)
   * - ``hold_queue``
     - 8 entries of a flit, its table flag and its port
     - core_clk
     - 8
     - the queue is not full and the entry is the write pointer's
   * - ``label_choice``
     - 7 entries of a label choice
     - core_clk
     - 7
     - the queue is not full and the entry is the write pointer's
   * - ``path_table`` (top)
     - 7 entries of a lookup's dest behind the head register, for each port
     - core_clk
     - 56
     - the port's queue is not full and the entry is the write pointer's

Each enable is decoded from registers of its own clock domain, a few gates deep, so it settles well ahead of the clock's rising edge at the gate, although the gate sits ahead of its registers in the tree and its enable has that much less of the cycle. A queue entry loads in every cycle in which it is the write pointer's, whatever arrives, and the pointer moves only on a push, so no enable waits for a verdict or a spine input. The head register of each port's request queue at the top is not gated, because it loads on its bank's grant, which settles late in the cycle. The FIFO words are written at the same edges as before and read, as before, only behind the synchronized write pointer, so the crossings do not change. No gated register is reset, and no scheduled skew group contains one. The clock tree is built below each gate, and the gate is placed near its registers. The x4 gate drives its subtree with one buffer stage less than the x1 gate, which took the gated branches to 313 to 324 ps at SS against 295 to 301 ps. The scan chains keep the flip-flops behind each gate together, since a shift path from one gated branch to another needs hold cells. Sign-off proves the gated netlist equal to the RTL at both levels.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1: a clock mux at each clock root (core_clk, rx_clk and tx_clk in each partition; core_clk, hclk, and each port's rx_clk and tx_clk at the top) selects scan_clk, and the scan chains shift. Each partition has 8 chains and the top 24 of its own, because the top has 18 clock trees and a chain stays inside one clock tree. scan_clk enters on the west edge beside core_clk, and its trunk to the partitions is built like core_clk's and brought to one arrival at every partition's scan_clk pin, so that in shift every register keeps the clock arrival that it has in ``func`` relative to the registers that it exchanges data with. Inside each partition scan_clk drives the three root muxes from a root buffer of its own, each matched to its functional input, and the top's root muxes take scan_clk later by the partitions' scan_clk lag behind their functional clock pins. Shift hold at the partitions' inputs, which only the partitions' shift views show, is judged again on the routed top, and so is shift hold from the top's ``scan_in`` ports into the first flop of each chain, which the route stage repairs on global routes only; an input under 10 ps takes hold cells there (``flow/eco.tcl``).

The tester drives and samples only ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. The PHY and the fabric stay on their own clocks, which never reach a register while ``test_mode`` is 1, so they must treat the block as absent for as long as ``test_mode`` is 1:

* ``pcs_tx_*`` and the AHB-Lite outputs carry chain data that changes on scan_clk edges, and the PHY and the fabric must ignore them.
* ``pcs_rx_*`` and the AHB-Lite inputs may change during shift, because with ``scan_en`` at 1 every scan flop takes its scan input. They must be held steady from the last shift edge through the capture edge, since the capture takes them into the PCS receive registers and ``ahb_slave``.
* ``hresetn`` must be held at 1, and ``core_rst_n``, ``rx_rst_n_N`` and ``tx_rst_n`` released, unless a pattern asks for a reset.

In ``shift`` only the scan ports are therefore timed against scan_clk. The PCS and AHB-Lite outputs are bounded to the share of their functional period that lies inside the block, and the inputs are held, as ``constraints/fwd_top.shift.sdc`` states with its reasons.

Resets
------

Each clock domain has its own active-low reset. ``core_rst_n``, ``rx_rst_n_N`` and ``tx_rst_n`` are asserted asynchronously and released through a synchronizer in each domain that uses them: two flip-flops with an asynchronous clear, followed by one plain flip-flop whose output is the synchronous reset of the domain, so that both edges of the reset are timed like any other path. ``hresetn`` is already released on an hclk edge and is taken directly by ``ahb_slave`` as a synchronous reset timed as an hclk input, so the transfer in the first hclk cycle after it rises is served. All other control registers reset synchronously. The FIFO words, the entries of the hold, choice and request queues and the register block's response words have no reset, since they are read only behind their pointers, count or acknowledge.

Every asynchronous FIFO keeps each side's pointer frozen while a one-sided reset starts. Each side has a request and an acknowledge flag, and both cross to the other side through a two-flop synchronizer:

#. A side in reset raises its request and keeps its pointer. The request stays up until the pointer has been cleared, so a reset shorter than the synchronizers still completes the handshake.
#. A side clears its pointers only once it sees the other side's request or acknowledge, because either one means that the other side is frozen or already cleared.
#. The side that was not reset stops transfers as soon as it sees the request, clears, and raises its acknowledge one cycle later.
#. The reset side sees the acknowledge and clears, and drops its request one cycle later, once its own reset has ended.
#. The acknowledging side drops its acknowledge only after the request is gone and it has read the other side's synchronized pointer as zero.
#. The reset side transfers again only after it sees the acknowledge fall.

When both sides are in reset, each clears on seeing the other's request and acknowledges once its own reset ends. Every pointer or request change is at least one cycle ahead of the handshake signal that announces it, so a side never acts on a pointer that is still changing. Receive-FIFO drops that the core side has not yet counted when a flush starts are lost.

The AHB slave and the register block use a held-data handshake. For a transfer that is not refused at once (wrong size, misaligned address, core in reset), the slave waits until its request and the synchronized acknowledge are both low, loads the address, the write flag and the data into held registers, and raises the request. The register block sees the request through its synchronizer, makes the access, and loads the read data and the error flag in the cycle that raises the acknowledge. These words change at no other time, because the slave can still see the acknowledge for up to two hclk cycles after it falls or after the core reset clears it. The slave ends the transfer and drops the request, and the register block drops the acknowledge when it sees the request fall. Only the core reset state, synchronized to hclk, clears the slave's request; ``hresetn`` does not, so an open handshake always closes and the first transfer after ``hresetn`` waits for it and is then served.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - core_rst_n
     - 64 cycles of the slowest of core_clk, rx_clk, tx_clk and hclk
     - clears every core-domain control register, counters, link overrides and the table staging register (to 0); flushes rx_fifo and tx_fifo from their other sides; the receive flit phase and the slip toggle are kept; the AHB slave answers ERROR; table contents are kept
   * - rx_rst_n_N
     - 64 cycles of the slower of rx_clk_N and core_clk
     - clears the port's gearbox, its slip toggle and its alignment; flushes its rx_fifo; flits in them are lost uncounted; PCS words are discarded until the flush is done
   * - tx_rst_n
     - 64 cycles of the slower of tx_clk and core_clk
     - clears every transmit gearbox; flushes every tx_fifo; flits in them are lost uncounted, later arrivals are counted in DROP_TX_FLUSH; credits reload as described above
   * - hresetn
     - 1 hclk cycle
     - clears the AHB slave's transfer state but not its handshake request; a transfer in progress is abandoned

The lengths cover the two synchronizers of the flush handshake in each direction, the 12-cycle credit drain and the pipeline, with a margin of more than two.

Interfaces
----------

The ports and what is seen at them are specified in ``doc/interface.rst``.

Size
----

The first synthesis, at ``FLIT_W`` 384, gave 50,358 cells for a partition and 61,601 for the top's own logic, 464,000 in all against the 340,000 that the chip plan allows. Most of a partition is flip-flop storage that scales with the flit (the receive FIFO, the 16-slot transmit FIFO and the pipeline registers), and the top's crossbar and register stages scale the same way. The flow was then run to placement at each width with the RTL unchanged:

.. list-table::
   :header-rows: 1

   * - ``FLIT_W``
     - Partition core
     - Placed cells, eight partitions and the top
   * - 192
     - 75.2 x 150.1 um
     - 344,111
   * - 256
     - 79.5 x 158.8 um
     - 360,819
   * - 320
     - 86.8 x 173.3 um
     - 418,934
   * - 384
     - 93.7 x 186.8 um
     - 483,200

``FLIT_W`` 192 comes nearest 340,000 placed cells and is the width of the design. It carries 1.13 times the line rate, enough for one flit per core cycle with 16 credits (section Credits), and it saves less than its width suggests because the receive FIFO entries hold two flits. Each partition holds ``FLIT_W/64`` = 3 VC buffer SRAMs, so the design has 8 x 3 + 8 = 32 SRAMs.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. Every later change needs a reason from a report, a review or a failing test, and is recorded in the review table. At 62% routed partition utilization the outline is:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
   * - ``fwd_port``
     - 79.056 x 157.680
     - 12,466
   * - ``fwd_top``
     - 410.400 x 510.300
     - 209,427

The partition's core is 78.192 x 156.600 um, and its routed utilization is 61.9% (run 006). The top's die holds four partitions in a row with 10.4 um channels, the 16.2 um PCS bands at the north and south edges and the spine between them.

The floorplan stage derives the partition's outline from the netlist at 62% utilization. The clock gates (section Clock gating) take 6,176 hold multiplexers out of each partition, and the changes of the review table add cells. The partition's die is 74.736 x 149.040 um (11,139 um2) with a 73.872 x 147.960 um core, and the top's die, derived from its parts (section Top outline), is 334.368 x 455.220 um (152,211 um2) (run 018).

Top outline
-----------

The top's die is derived from its parts, each rounded up to the top's grid of 8 sites (0.432 um) across and two rows (0.54 um) up, as ``flow/fwd_top.floorplan.tcl`` rounds them (``floorplan(side)`` 0, ``floorplan(spine)`` 120 and no floor). Counts of wires and cells are read from run 008's routed top.

.. list-table::
   :header-rows: 1

   * - Part
     - um
     - Reason
   * - partitions
     - 4 x 74.736 across, 2 x 149.040 up
     - the partition's abstract
   * - channels
     - 3 x 10.368
     - ``floorplan(channel)`` of 10 um on the 8-site grid. They hold no rows (``floorplan(row_min_width)``) and at most 2 wires beside the partitions in run 008, so they are wider than the wiring needs
   * - west band (AHB-Lite)
     - 0
     - the 112 west pins (AHB-Lite 97, clocks and resets 7, ``ocs_link_up`` 8) enter the spine's west end, where the AHB slave (38 um2) and the port buffers stand in the spine's rows. The 29.4 um strip beside the partitions held 59 um2 of cells and no wire at the partitions' height in run 008
   * - east band (scan pins)
     - 0
     - the 178 scan and test pins enter the spine's east end. The strip beside the partitions held 20 um2 of cells and about 10 wires, the top's chains to the PCS bands, which can cross the partitions on M7
   * - margins
     - 2 x 2.16 each way
     - ``floorplan(margin)``
   * - PCS bands
     - 2 x 16.2
     - 60 rows each, kept: each holds 514 registers, their port buffers and the PCS ports' hold cells for each of its four ports, about 336 um2 a port and 20% of its rows in run 008. Area alone would allow some 8 um, but the receive and transmit trees whose latencies the integration notes hand over are built there, so a smaller band needs a trial of its own
   * - spine
     - 120
     - horizontal routing across it, below
   * - die
     - 334.368 x 455.220 (152,211 um2)
     - 330.048 + 2 x 2.16 across, 2 x (149.04 + 16.2 + 2.16) + 120 = 454.80 up, rounded to the row pairs of ``flow/fwd_top.floorplan.tcl``

The pins take little room: 112 pins on the spine's west end and 178 on its east end need a few um each on M4 and M6, against 114 um of edge in a 120 um spine.

The spine's height is set by the wires that run along it. The crossbar switch sits in the centre gap between the two halves of the bank row, so a cut between the gap and the banks crosses the buses of the four ports of that half, each 193 bits to the crossbar and 193 bits back: 1,544 wires. The table adds the four banks of that half, 138 signal pins each (8 address, 64 write data, 64 read data and two enables), and the four ports' requests and responses (12 and 65 bits): 860 wires. The allocator, the registers, the clock trees and the repeaters' segments bring the count to what run 008 routed: 2,650 to 2,890 nets and 3,000 to 3,260 horizontal wire segments across the centre gap (x = 165 to 240 um), and 2,230 to 2,330 segments through a bank column. The spine offers 25.9 tracks per um on M2, 20.8 on M4 and 11.7 on M6 (15.6, less the straps' 0.672 um of every 2.7 um), 58.4 in all, of which the router keeps 25% back (``route(layer_adjustments)``): 43.8 tracks per um. Over a bank, 42 um high with 1 um halos, M2 and M4 are blocked and M6 leaves 8.8 tracks per um. Run 008's 158.2 um spine ran at 47% of the router's capacity at its worst cut. Kept under two thirds of it, for the detours to pins and the local wiring of the spine's cells:

- centre gap: 3,260 / (0.667 x 43.8) = 112 um
- bank column: 44 + (2,330 - 0.667 x 8.8 x 44) / (0.667 x 43.8) = 44 + 71 = 115 um

So the spine takes 120 um, where the worst cut runs at 62% of the router's capacity. Its rows then hold the top's 8,924 um2 of spine cells (run 008) at about 26%, beside the banks. Routed in run 018, the worst cut of the 120.4 um spine crosses 3,317 horizontal wire segments of 2,893 nets at x = 173.4 um, 63% of the router's 5,274 tracks there (``scripts/spine_cut.py``, which counts each segment on M2, M4 and M6 that crosses a cut).

The bumps keep their 40 um pitch from the die's lower left corner, so the die has 88 VDD and 88 VSS bumps; ``scripts/bump_sources.py`` writes their feed points for the die in ``build/fwd_top/reports/floorplan.txt`` and leaves out straps that the grid cannot lay inside the core.

Spine interface budget
----------------------

Every partition output towards the spine comes from a core_clk register and every top input is registered, so a path across the boundary runs from register to register. ``alloc_grant_*`` is the exception: it addresses the VC buffer SRAMs in the cycle in which it arrives, so the partition's share must also cover the pointer select and the SRAM's address setup. The 850 ps period less 25.5 ps of setup uncertainty leaves 824.5 ps, shared as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
     - Covers
   * - skew between the levels
     - 120
     - the core_clk skew limit across the hierarchy, taken by whichever level clocks late
   * - spine wire
     - 150
     - a route of up to 250 um at SS with the 5% derate: 250 um of M4 is about 5.1 kOhm and 47 fF, about 90 ps of wire plus its driver, and one repeater or M6 keeps it under 150 ps
   * - top
     - 100
     - clock-to-output and a buffer onto the spine, or an input buffer and setup at the top register
   * - partition
     - 454.5
     - clock-to-output and the output buffer, or input to the first register; for ``alloc_grant_*``, to the SRAM address

The partition's constraints therefore set 370 ps (top, wire and skew) as the input and output delay of every spine port, counted from the mean core_clk arrival at its registers.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured by
   * - clock periods
     - core_clk 850, rx_clk and tx_clk 1,280, hclk 2,500, scan_clk 10,000 ps
     - signoff
   * - PCS input and output delay
     - 830 ps of 1,280, from the mean clock arrival
     - signoff (top)
   * - AHB-Lite input and output delay
     - 1,125 ps of 2,500
     - signoff (top)
   * - corners
     - setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV
     - signoff
   * - core_clk skew outside scheduled offsets
     - 60 ps in a partition, 120 ps across the hierarchy
     - ``scripts/clock_tree.tcl``, flat
   * - core_clk insertion delay
     - 380 ps in a partition, 650 ps from the top pin
     - ``scripts/clock_tree.tcl``, flat
   * - rx_clk and tx_clk latency at the PCS registers
     - 250 ps from the partition pin at SS
     - flow report of the partition's tree
   * - scheduled offsets
     - at most 120 ps, built within 20 ps of each at SS
     - ``scripts/clock_tree.tcl`` with ``doc/skew.rst``
   * - hold buffers
     - under 7% of cell area at each level, at FF
     - ``scripts/hold_buffers.tcl``
   * - SLVT cells
     - at most 35% of cells
     - ``scripts/vt_share.py``
   * - partition utilization
     - 62%, cell and macro area over core area
     - ``scripts/check_floorplan.tcl``
   * - static IR drop
     - 0.5% in a partition, 2.4% at the top, 3% in all
     - signoff
   * - power on the saturation workload at TT
     - at most 534.9 mW for the block, 5% below release 1.1's 563.1 mW
     - signoff (top), with the partition's own run for each of its copies
   * - hold buffers on the PCS transmit outputs
     - at most 100 cells, and the top's hold buffers at most release 1.0's 4.98%
     - ``make handoff`` hold-cell report
   * - latency
     - 12 core cycles from the receive-FIFO read to the transmit-FIFO write without contention, at most 7 more for a fallback
     - ``tb/checkers/port_checker.sv`` and ``tb/checkers/latency_checker.sv``
   * - throughput
     - one flit per core cycle per port (``port_flits_per_cycle`` at least 0.995)
     - bench run ``saturation``

The 12-cycle bound covers a flit that needs no table, finds the hold queue empty and meets no other flit at its output. It is checked in parts that add up to it, in the cycles of the pipeline table: the VC buffer write in cycle 3 and the announcement to the allocator in the same cycle, the grant registered in cycle 5, the flit in the partition's crossbar register in cycle 7, in the destination partition's input register in cycle 10 and in the transmit FIFO in cycle 11. A held flit leaves the hold queue in the first cycle in which it is the head and, for a table flit, its choice is ready. A fallback flit that is the head when its choice is made, with its bank free, is written to the VC buffer in cycle 9.
