047: The held unlock request, its sweeps, and release 3.2's layouts
=====================================================================

Release 3.1's slave cleared ``req_unlock`` with ``req`` at its own reset
(design review, row R5). The core copies the held bits on its synchronized
``req`` up to three ``clk`` edges after ``req`` rose, so an unlock that
``hresetn`` dropped in the cycle after it was raised could be copied as an
ordinary write, with the next access's address and the previous access's
data, and made. The mend is ``eco/unlock_hold_rtl.patch``: the slave's reset
changes none of the held bits. It is applied after the reset mend, and its
test is ``eco/unlock_hold_tb.patch``.

Sweeps
------

The ``fabricreset`` run now ends with a sweep in which the first access
served after an ``hresetn`` is a write, and ``hresetn`` falls again in the
first two ``hclk`` cycles of its data phase: 16 fall times from 0.125 to
3.875 ns after the address edge, five ``clk`` phases set by the choice of
release edge, to LLRCFG and to a LO word, 160 cases. Just before, a STATUS
write of other data leaves that data in the slave's held write data. The
word must then read its old value or the value written. The ``corereset``
run ends with the same sweep on ``rst_n``, after which LLRCFG must read 0.
Each sweep adds about 14 us of simulated time to its run.

``make compact-reset-checks`` (simulator, three lanes and the probe
wrapper at two):

.. code-block:: text

    (release 3.2's sources, the bench's 941 ps and 833 ps)
    cancan_sde_tb          fabricreset  -              passed
    cancan_sde_probe_tb    fabricreset  PROBE_LANES=2  passed
    cancan_sde_tb          corereset    -              passed
    cancan_sde_probe_tb    corereset    PROBE_LANES=2  passed
    unlockfabric: 80 writes to 00000008, 0 stood; clk rose 39 to 902 ps after the address edge, 80 phases
    (release 3.1's RTL, the same bench, 941 ps)
    cancan_sde_tb          fabricreset  -              failed  unlockfabric, hresetn falls 2.125 ns into the data phase,
                                                               clk rises 107 ps after its first edge: LLRCFG reads 00000003,
                                                               neither the old 00000001 nor the written 00000002
    cancan_sde_probe_tb    fabricreset  PROBE_LANES=2  failed  (2.125 ns, clk 88 ps)
    cancan_sde_tb          corereset    -              passed
    (release 3.1's RTL, 833 ps)
    cancan_sde_tb          fabricreset  -              failed  (2.125 ns, clk 83 ps)
    compact-reset-mutants: 11 of 11 killed
    unlock_reset_clear           fabricreset,corereset killed by fabricreset
    compact-unlock-mutants: 1 of 1 killed

On release 3.1's RTL the fabric sweep ends with 75 failures at 941 ps and
48 at 833 ps (the bench prints the first 40), on both targets. Two further changes of the held bit, cleared at the edge that takes
the unlock's ack or where UNLOCK_WAIT leaves on the core reset, survive
(``make compact-unlock-equivalent``). No access at the ports can differ: the
first clears a bit that the core has already copied, and the second changes
only whether a core that has just been reset, and is locked, reads a late
copy as an unlock, where either way it makes no access and the slave has
already ended the access with ERROR and still owes an unlock.

In every case of both sweeps the write stayed behind the unlock and was
never made, so the "written value" branch of each check was not reached.

Layouts
-------

The first layout of the mended RTL, with release 3.1's recipe otherwise
unchanged, routed clean (routed ECO: setup +21.4 ps SS, hold +11.9 ps FF,
0 router violations, 9 global-route edges one track over the held-back
capacity), but its routed spare check failed:

.. code-block:: text

    reach: g_lane\[2\].u_lane.transport_prior\[37\]$_DFF_P_ in hub_band at (203.2, 16.6)
      has its nearest aoi spare spare_c32_aoi0 15.0 um away, reach 15.0 um
    SPARE CHECK FAIL: 5 misses

The flop stood at (195.8, 15.2) after global placement, where the spares
were sited, and the tree stage moved it 6.2 um east. Over the 560 tight
registers, 16 moved more than the cover's 3.5 um (spread and legalization)
between global placement and the end, up to 7.6 um for a flop, and 6 did in
release 3.1. A tight register in a band is covered by its own position
alone, so the cover of those registers now takes 3 um more
(``SPARE_TIGHT_MARGIN``, set by the derivative's place stage; releases 3.0
and 3.1 rebuild with 0, and release 3.1 rebuilt equal to its hashes with
it). The cover still takes 88 clusters.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (run 045)
     - first layout
     - second layout
   * - routed ECO, setup SS and hold FF
     - +22.5, +12.5 ps
     - +21.4, +11.9 ps
     - +25.0, +12.4 ps
   * - global route, edges one track over
     - 8
     - 9
     - 5
   * - routed spare check, least reach slack
     - pass
     - fail, 5 misses at one flop
     - pass, 1.4 um (lane 1's channel); hub band 4.9 um

Release 3.1's recipe (``C_PATCHES_3_1``) was rebuilt in its own folder and
its final DEF and netlist equal the hashes of run 045's build, before and
after the spare option went in (``make release-3.1-unchanged``, with its bad
input).
