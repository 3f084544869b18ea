016: defined reads of the hub's role-indexed arrays
===================================================

The hub keeps three line buffers in three roles (write, victim and below),
and each role is held as a two-bit index ``w_q``, ``v_q`` and ``b_q`` that
only takes the values 0 to 2. This run makes the hub's reads through those
indices defined for the value 3 as well, and proves the synthesized netlist
equal to the RTL without taking the RTL's x as don't-care.

Cause
-----

The pass indexed its three-entry tag arrays, and the gather the 192-bit read
bus of the three buffers, directly with the role indices. For index 3 the
read falls past the end of the array and gives x. No run reaches that
state, but the synthesis reference keeps the x, so the equivalence job
carried ``golden_x: dont_care`` since run 003 to pass. These were the reads
at commit 7706ec1:

.. code-block:: text

    rtl/cancan_hub_pass.sv:110    assign prior = prior_q[v_q];
    rtl/cancan_hub_pass.sv:158    assign next_below = !first_q[w_q];
    rtl/cancan_hub_pass.sv:192    assign normal_d = start ? !close_q[w_q] : !(flush_q || convert);
    rtl/cancan_hub_pass.sv:206    ... && ending_d && !close_q[w_q];
    rtl/cancan_hub_pass.sv:255    flush_q <= close_q[w_q];
    rtl/cancan_hub_gather.sv:51   assign victim_next = buf_rdata[64*v_index +: 64];
    rtl/cancan_hub_gather.sv:52   assign below_next = buf_rdata[64*b_index +: 64];
    rtl/cancan_hub_gather.sv:58   victim_row <= buf_rdata[64*w_index +: 64];
    rtl/cancan_hub_gather.sv:59   below_row <= buf_rdata[64*v_index +: 64];

With the don't-care taken out, the same job on the old RTL and its
synthesized netlist found no proof:

.. code-block:: text

    diagnosis: points that differ, with registers paired by name or behaviour (176): g_lb[0].u_lb.u_ram.ce_in, g_lb[1].u_lb.u_ram.ce_in, g_lb[2].u_lb.u_ram.ce_in, _6701_[0]:data and 172 more
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; ...

Fix
---

The pass now decodes ``w_q`` and ``v_q`` into one-hot selects and reads the
prior, first and close tags as an OR of the selected entries. The gather
reads its rows through a small function that does the same on the read
bus. Index 3 selects nothing and reads zero. The tag writes use the same
selects, so a write with index 3 changes nothing, as before. For the
indices 0 to 2 every read gives the value it gave before, so the behaviour
of reachable states is unchanged.

The other variable-index reads of the RTL stay inside their arrays for
every value of their index: the host tables (64 words, all driven, six-bit
index), the lane multiplexer of the host registers (a loop with a zero
default), the neighbour and bitline tables of the front, the gather's
windows (offset up to 15) and the lanes' prior and configuration rows. No
other x source turned up, and the equivalence run below confirms it.

The equivalence job in the tool settings no longer takes x as don't-care.

Checks
------

The bench, coverage and mutants ran with ``signoff run
signoff/cancan_sde.toml --only lock,design,bench,coverage,mutants -j 4``
and pass, with every bench figure the same as in run 010. Equivalence ran
as the flow's job does, on the synthesized netlist with its own reference
and stage hints, ``scan_en`` and ``scan_mode`` held at 0, registers free
(mode replace) and ``control_rule`` off. The line coverage rises slightly
because the new selects add lines that the bench covers. Synthesis gives
650 more cells for 4 um2 more area, within the outline frozen in run 008.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 7706ec1
     - defined reads
   * - bench throughput (workload)
     - 3.1865 Gcells/s
     - 3.1865 Gcells/s
   * - bench latency
     - 15 cycles
     - 15 cycles
   * - in_tready low under 30% stalls
     - 59.12%
     - 59.12%
   * - line and branch coverage
     - 95.50%, 95.24%
     - 95.58%, 95.24%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - synthesis, cells and area
     - 39,266, 16,784.9 um2
     - 39,916, 16,789.1 um2
   * - equivalence of the synthesized netlist, x not don't-care
     - INCONCLUSIVE (exit 2) after 8 min 47 s
     - EQUIVALENT (exit 0), 17 s with the reference
   * - four-state reset check on the RTL (``make xcheck-rtl``)
     - pass (run 005)
     - pass, 288 samples, none unknown
   * - its bad case (``make xcheck-bad``)
     - fails, as it must
     - fails, as it must

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0; the golden powers up in whatever state serves; control_rule: off (glitches on clocks and resets are not looked for); ...; boxes, compared at their pins alone: 9

At the time of this run the layout was not yet built again from the new
netlist. It has been since: the placed netlist is proven equal to the RTL
without x as don't-care in every CI run (``make equivalence``), and the
routed netlist of the final layout in run 022 (``make equivalence-final``,
EQUIVALENT, exit 0), whose sign-off also passed.
