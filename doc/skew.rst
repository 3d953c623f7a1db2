Scheduled clock skew
====================

Four core_clk paths of the pipeline may be closed with scheduled clock skew rather than with extra stages: the VC buffer read into the partition's crossbar register (cycle 7), the table read into the label choice (cycles 7 and 8), the table read at the top through the bank crossbar into the response register, and the crossbar buses that cross the spine to and from the partitions. The table below lists each group of registers whose clock may be moved on purpose, with its offset from the mean latency of the level's core_clk registers at the slow corner. A positive offset clocks the group later, which gives the paths into it more time and the paths out of it less.

The clock stage reads this table. After the trees are built, it delays the clock of each group with a nonzero offset by delay cells on the group's leaf nets, ahead of timing repair, until the group's mean latency lies at its offset. The grant loop of the allocator starts and ends at the same registers, so any offset cancels on it. It is listed with offset 0 and is closed by its logic alone.

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Registers
     - Offset (ps)
     - Reason
   * - vc_read
     - fwd_port
     - ``u_vc_buffer.xbar_src_flit*``
     - 0
     - SRAM read data into the crossbar register. The SRAM gives its data 240 ps after its clock at the slow corner.
   * - table_choice
     - fwd_port
     - ``u_ingress.u_label_choice.g_slot*.choice*`` ``u_ingress.write_flit*`` ``u_ingress.write_port*``
     - 0
     - Table entry from the response register through the label choice, pop and patch into the choice queue or the write stage.
   * - table_read
     - fwd_top
     - ``u_table.port_rsp_entry*`` ``u_table.reg_rsp_entry*``
     - 0
     - Bank read through the bank crossbar into the response register.
   * - spine_crossbar
     - fwd_top
     - ``u_crossbar.src_flit_q*`` ``u_crossbar.dst_flit*``
     - 0
     - The crossbar's input and output registers, whose buses, 193 bits from each port and 193 bits back at ``FLIT_W`` 192, cross the spine beside the banks to and from the partitions.
   * - grant_loop
     - fwd_top
     - ``u_allocator.*``
     - 0
     - Starts and ends at the same registers, so an offset cannot help it.

A group gets an offset only where its worst routed path falls under 5% of the period (42.5 ps) at the slow corner. The table below gives each group's worst setup slack at SS into and out of the group, from the sign-off command's timing of the routed layouts (``scripts/group_slack.py``), and its mean latency from the level's core_clk mean at SS, measured flat across both levels by ``make measure``. No group has an offset. The grant loop's worst path starts and ends in the group.

.. list-table::
   :header-rows: 1

   * - Group
     - Into the group (ps)
     - Out of the group (ps)
     - Built offset (ps)
   * - vc_read
     - 457.1
     - 626.3
     - -5.6
   * - table_choice
     - 32.9
     - 270.5
     - -4.4
   * - table_read
     - 128.9
     - 169.8
     - -0.8
   * - spine_crossbar
     - 139.7
     - 139.7
     - 0.0
   * - grant_loop
     - 81.0
     - 81.0
     - -1.2

These figures are from run 018 (layouts of commit ``eb175d9``, ``runs/018-pause-relayout.rst``). Four groups have at least 81.0 ps. The table_choice group has 32.9 ps into it, under the 42.5 ps below which a group needs an offset, and it has none, so it stands as an open item in ``signoff/pending``. Its worst path into it runs from the choice queue's read pointer into the write stage, ``u_ingress.u_label_choice.read_pointer[1]`` to ``u_ingress.write_flit[6]``. Paths that start at an SRAM rest on its typical-only view and are estimates.

Offsets are at most 120 ps, and the built tree must place the mean of each group within 20 ps of its offset at the slow corner. The clock stage writes each group's measured offset into ``reports/cts_skew_groups.txt``, and the final stage measures it again on the extracted wires in ``reports/final_skew_groups.txt``. The run records give the measured figures.
