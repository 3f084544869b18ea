005: four-state reset check
===========================

``make xcheck`` runs ``tests/xcheck_tb.sv`` in four states on the RTL (with
the SRAM models of ``tb/models``) and on the final netlist of run 004 (kit
cell models, no specify blocks). Every register, table and SRAM word starts
at x. Both resets are held for 12 hclk cycles with the clocks running,
because most registers reset synchronously, then rst_n is released and
hresetn 1.7 ns later. From the first edge of each clock after that, the
bench samples in_tready, out_tvalid, out_tuser, out_tlast, hreadyout, hresp
and scan_out at every falling edge of clk and hclk and fails on any x or z.
The stimulus is 40 idle bus cycles, one write of 1 to CTRL (0x000), eight
beats of a run's first segment and 40 more idle cycles.

.. list-table::
   :header-rows: 1

   * - design
     - samples
     - with an unknown output
     - result
   * - RTL
     - 288
     - 0
     - pass
   * - final netlist
     - 288
     - 288, scan_out only
     - fail
   * - final netlist, scan_out gated by scan_mode (copy in build/)
     - 288
     - 0
     - pass
   * - RTL with ``tests/cases/skid_fill_no_reset.patch``
     - 288
     - 288, out_tvalid, out_tuser and out_tlast
     - fail, as it must

.. code-block:: text

    FAILED at 27000 ps: unknown after reset (clk low): in_tready 0 out_tvalid 0 out_tuser 000 out_tlast 0 hreadyout 1 hresp 0 scan_out xxxxxxxx
    write of 00000001 to 0000 ended OKAY after 5 wait cycles
    8 of 8 beats taken by 132000 ps
    288 samples, 288 with an unknown control output, 288 failures
      scan_out unknown in 288 samples

Cause
-----

The RTL drives scan_out to 0. In the layout every scan_out is the QN of the
last flop of its chain, through buffers and inverter pairs, and all eight
of those flops hold data with no reset (for example
``u_skid.entry[0][36]``, ``u_host.u_regs.ack_rdata[8]`` and
``u_host.u_ahb.req_addr[6]``). In functional use they stay unknown until
they are first written, so scan_out shows x for as long as the design runs
idle. Every other control output of the netlist is known from the first
sample on, and the write and the eight beats go through as in the RTL.

Fix
---

In a copy of the netlist each scan_out was first driven by an AND2x2 of its
chain output and scan_mode, and that copy passed both this check and the
scan shift test of run 006. ``flow/scan_stitch.tcl`` now ends every chain in
that gate instead of a buffer (run 007), so scan_out is 0 in functional mode,
as in the RTL. The shift mode's constraints hold scan_mode at 1.

On the final netlist of run 007 (the layout that sign-off passed):

.. code-block:: text

    write of 00000001 to 0000 ended OKAY after 5 wait cycles
    8 of 8 beats taken by 132000 ps
    288 samples, 0 with an unknown control output, 0 failures
    XCHECK PASS

Not checked
-----------

The runs are zero delay, so they say nothing about glitches or timing. Only
x from the start state is tried, with no random start state. hrdata and
out_tdata are not watched, because they carry data. A single write and
eight beats cover little of the control logic beyond reset and the first
accepted beats.
