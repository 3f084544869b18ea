027: first layouts of the 1.2 GHz grade
=======================================

The grade builds release 1.1's RTL at 833 ps in its own folder
(``make grade-final``, ``build/g1200``), with release 1.0's outline, grid,
floorplan, scan and clock tree scripts, the constraints of
``constraints/cancan_sde_1200_func.sdc`` and every signal pin fixed at
release 1.0's place (``grade/pins.tcl``). All figures are at SS with
extracted wires unless marked, in the sign-off form of the constraints
(``scan_en`` and ``scan_mode`` held at 0).

Starting point
--------------

Release 1.0's routed layout, timed with the grade's constraints, misses by
53.4 ps on 154 endpoints (TNS -4,084 ps). Almost all of them are port
paths: 70 ``u_input.data_q`` and 5 ``tag_q`` bits behind ``in_tvalid``, and
65 skid entries behind ``out_tready``. The register-to-register logic is
within 13 ps. The worst path shows why the input path is the first to
close: its logic is RVT, and four hold buffers for the ``in_tdata`` hold
check sit after the enable multiplexer, on the shared D pin.

.. code-block:: text

    380.00  742.99 v input external delay
     28.32  774.08 v input123/Y (BUFx6f_ASAP7_75t_R)
     58.73  866.65 v remap4657/Y (OA211x2_ASAP7_75t_SL)
     35.38  974.98 v rebuffer2179/Y (INVx4_ASAP7_75t_L)
     61.76 1036.74 v _46398_/Y (AO32x1_ASAP7_75t_R)
     39.14 1166.06 v hold5007/Y (BUFx4_ASAP7_75t_R)     (four hold buffers, 130 ps)
                   -53.38   slack (VIOLATED)  u_input.data_q[1][22]/D

Synthesis
---------

Release 1.0's synthesis script at 833 ps (run a) reported the clock missed
by 28 ps on its own estimate of the layout, 3.4%, and advised high effort.
Run b is the same script with ``synthesize -effort high``
(``tools/synth_1200.tcl``). Both runs went through placement, the tree and
global routing side by side at seven threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (941 ps)
     - run a, medium effort
     - run b, high effort
   * - cells after synthesis
     - 39,916
     - 39,483
     - 38,959
   * - synthesis estimate of the miss
     - met
     - 28 ps
     - 21 ps
   * - setup after placement, ideal clocks
     - 
     - +36.0 ps
     - +32.8 ps
   * - setup at global route, SS
     - 
     - +4.0 ps
     - +20.0 ps
   * - hold at global route, FF
     - 
     - +11.2 ps
     - +10.4 ps
   * - LVT, SLVT after global route
     - 2.6%, 0.4% (routed)
     - 9.2%, 2.6%
     - 12.6%, 6.2%

Run b keeps 16 ps more at global route for 1.2% fewer cells, so the grade
synthesizes at high effort. Run a was also routed, without its ECO stage,
and extracted with the kit's rules: +11.6 ps at SS and +9.7 ps of hold at
FF, against run b's +21.4 and +9.9 ps below. Repair puts LVT and SLVT where the paths need
them, well inside the 32% limit.

Routed layout of run b
----------------------

Detailed routing ended with no violation. The ECO stage found nothing to
repair (``ECO clean``).

.. code-block:: text

    func SS setup extracted: WNS 21.4 ps, TNS 0.0 ps
    func FF hold extracted: WNS 9.9 ps, TNS 0.0 ps
    corner SS, parasitics extracted, 8631 registers and 9 SRAMs on clk
    early arrival   292.2 to   367.6 ps, skew  75.4 ps (met)
    late  arrival   337.3 to   437.0 ps, skew  99.7 ps (MISSED)

Timing closes, but the skew at SS misses the 80 ps target by 20 ps. The
latest registers (437 ps) are three words of lane 2's configuration slots,
behind a clock gate on a leaf of tap 3, and the earliest sink is lane 0's
low SRAM (337 ps). Run 028 takes this up. The sign-off run on this layout
passed every timing, electrical and layout check that it reached (slack 42
of 42, corners 11 of 11, equivalence, crossings, LVS); it was stopped for
the layout of run 028.

The SLVT share of the routed netlist was 6.7% (``grade/vt_share.py``). The
own simulations and equivalence were not run on these layouts; they ran on
the layout of record (run 029).
