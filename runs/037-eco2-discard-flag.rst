037: ECO 2, the discard flag, metal-only on the base
===================================================

This run made release 2.2's change on release 2.1's routed database and
checked it. The base was first rebuilt from the committed files in a new
build folder; its final DEF and netlist equal the release build's hashes
(``make release-2.1-unchanged``, with a bad input that changes one word of
the DEF and must fail). The ECO then ran three times. The first run stopped
before any edit, the second made the change that stands, and the third
made the same change with two more reports and the tie nets' ``dont_touch``
set again.

Flop first
----------

Before the first ECO run, ``make eco2-flop-arrivals`` read the clock
arrival of every spare flop on ``clk`` at SS, TT and FF, each corner in a
session of its own, against the mean that the port budgets count from
(353.5, 262.7 and 211.7 ps). 172 flops are on ``clk``. The script takes the
free flop nearest its group whose offsets all lie within 30 ps:

.. code-block:: text

    spare_c62_ff1      c62   142.344   36.180    365.3    +11.8   (SS)
                                                 270.1     +7.4   (TT)
                                                 216.1     +4.5   (FF)

Sign-off's ``clocks`` check later passed with the flag's flop on its port
paths (16 of 16 items).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - list
     - outcome
   * - 1
     - three groups: set term at the input stage, flag and read term at the
       host's registers
     - stopped at the cluster query: the host group joined cells from
       ``ack_rdata[10]`` (x = 121.5 um) to the STATUS decode (x = 164.7 um),
       and its nearest cluster with the kinds free (c03) lay 32.6 um from
       one of them, beyond the 30 um reach. No edit was made.
   * - 2
     - five groups, each gate with the cells it joins: the set term, the
       write strobe beside its decode, the flag, the read strobe, and the
       gate on the load term between its driver and the register
     - 9 gates and 1 flop in clusters c37, c03, c62 and c23; 22 nets
       touched, 1 more moved by the router, 0 router violations, no cell
       added, removed, moved or resized; setup +20.4 ps at SS and hold
       +12.4 ps at FF in the ECO's view
   * - 3
     - as run 2
     - the same spares, nets and figures; the script now reports each
       leg's length and the endpoints of the taps' worst paths, and gives
       the four tie nets their ``dont_touch`` back after the edit

.. code-block:: text

    ECO2 group input: cluster c37, farthest connected cell 9.3 um
    ECO2 group clear: cluster c03, farthest connected cell 19.7 um
    ECO2 group flag: cluster c62, farthest connected cell 18.0 um
    ECO2 group status: cluster c03, farthest connected cell 19.4 um
    ECO2 group load: cluster c23, farthest connected cell 29.7 um
    ECO2 routing: 22 touched nets, 1 other nets rewired by the router, 0 unrouted, 0 router violations, 1.7 s
    ECO2 cells: 123745 in the block, 0 added, removed, moved or resized
    ECO2 flag flop D: setup 189.4 ps at SS, hold 15.9 ps at FF
    ECO2 design: setup 20.8 -> 20.4 ps at SS, hold 12.4 -> 12.4 ps at FF

The spares, the legs and the taps' cost are tabled in the plan (section
ECO 2). The worst cost falls on ``u_input.ready_q``, whose path through
``net4043`` went from +43.4 to +22.3 ps at SS.

Checks on the ECO
-----------------

Sign-off's ``frozen``, ``equiv``, ``rtl``, ``slack`` and ``clocks`` on the
second run's layout (``--only``, a scratch output folder):

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 177 s
    PASS  clocks       16 of 16 items passed, 332 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

Every own check of the ECO passed on the third run's layout
(``make eco2-own-checks``), each bad input failing as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stall and broadcast slack
     - ``run_q`` +153.6 ps, lane priors +77.3 ps, LLRCFG copies +180.4 ps
       at SS; hold +12.9 ps at FF at the least; the multicycle bad input
       refused
   * - skew
     - 74.5 ps late, 59.9 ps early at SS; 45.8 ps at FF (the base's)
   * - timing by mode and corner
     - func setup +19.9 ps at SS, hold +12.4 ps at FF; shift +2,446.1 ps,
       +12.4 ps
   * - SLVT share
     - 3.2%; the bad input (40% renamed) fails
   * - scan shift
     - 8 chains, 8,888 of 8,888 flops; ``spare_c62_ff1`` is flop 989 of
       1,258 in chain 1
   * - four-state check
     - RTL and netlist pass, STATUS reads known after reset; the bad input
       (the flag's D taken off its reset term) fails with STATUS unknown
   * - stall run
     - 28,672 cells, none lost, ``out_tready`` low 58.6%
   * - equivalence with the patched RTL, x not don't-care
     - equivalent (exit 0)
   * - views, Liberty against flat timing, LEF
     - 0 of 1,282 arcs off at SS and FF; 229 signal and 2 supply pins
   * - LEF pins against release 2.1's
     - equal; the bad input (``in_tvalid`` one track off) fails
   * - spare check
     - passes with the 10 used spares listed; an unlisted used spare and a
       free spare tied into the logic fail

The equivalence job needs one hint that it did not have. Its hints name
the instance that holds each register of the RTL, and no synthesis stage
names ``spare_c62_ff1`` as the holder of ``err_drop``, so the job ended
with no answer (exit 2) until a copy of the hints named it. The checker
takes nothing in the hints as proved, and moving the flop's D in a copy of
the netlist gives not equivalent.

Reach left
----------

The spare check leaves the used spares out of the reach. Only the hub's
band changes: its least reach slack falls from 1.9 to 0.2 um, with the
nearest free AND2 up to 29.8 um from a logic cell, against 30 um. Every
other area is as on the base.

Release 2.1 findings
--------------------

The slack-class table in the plan came from build c of run 032 (worst
endpoint +10.3 ps), not from the base of record. Regenerated on the
rebuilt base of record (build d) in the same view, the router's timer with
the SS libraries alone on the flow's extraction of the final database, it
reads +22.4 ps at ``u_input.ready_q``; the plan now carries that table.
The +16.4 ps of build d's ECO stage is that stage's own view, at both
corners on its extraction of the routed database before fill.

The base's global route (run 032, build d, and this rebuild alike) ends
with 16 gcell edges one track over their adjusted capacity, all
horizontal (M2 2, M4 5, M6 9), and 13 after repair. Seven lie at
x = 157 to 161 um, y = 19 to 28 um, among the host's registers and the
read mux of ``ack_rdata``, the tightest area at 103% of what the detailed
router can fill. Eight lie in the narrow rows beside lane 1's and lane 2's
SRAMs (x = 236 and 334 um, six tracks each), and one at x = 347 um. The
global router derates every layer's tracks by 26 to 33% to leave room for
pin access, and reports that every over-full edge still has free tracks
underneath; the detailed router uses them and ends with 0 violations. ECO
2's nets cross the first of these areas, and its route also ended with 0
violations.
