014: scan_en in the flow's timing view
======================================

The flow times the design with the functional constraints and both scan
controls left free (``SCAN_FREE=1``), so that one view covers the functional
paths and the shift links at once and the repair fixes hold on both.
Until commit 7706ec1 that view dropped only ``scan_mode``'s paths. ``scan_en``
has an input budget on ``clk`` (380 ps) and fans out to the SE pin of every
scan flop, the ``hclk`` flops of the AHB slave included. Those ends fell under
the one-period bound of the ``clk`` to ``hclk`` crossings, so the view timed a
path that neither sign-off mode has, because func holds ``scan_en`` at 0 and
shift holds it at 1.

The path was the worst of the design on the routed layout of run 010, and
the ECO stage spent both of its rounds on it. The ECO's first report there
(routed database ``5_3_fillcell.odb``, extracted wires, SS) reads:

.. code-block:: text

    max_delay/setup group path delay
    Endpoint                               Required  Actual   Slack
    u_host.u_ahb.early$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_R)  884.44  905.53  -21.10 (VIOLATED)
    u_host.u_ahb.req_wdata[17]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  886.10  906.97  -20.87 (VIOLATED)

and the old stage ended after two rounds with ``ECO round 2: setup -14.1 ps,
hold 11.0 ps``. The repair's last table still named
``u_host.u_ahb.req_wdata[17]`` SE as the worst end.

The fix is one line in the scan part of the functional constraints, inside
the ``SCAN_FREE`` branch::

    set_false_path -from [get_ports {scan_en scan_mode}]

We checked the new view on the same database in a session of the router
with the ECO's extraction. ``report_checks -from [get_ports scan_en]`` finds
no path for setup or hold, and ``-from [get_ports scan_mode]`` none for
setup. The shift
links are still timed for hold: the worst SI end at FF is
``g_lane[1].u_lane.u_hi.base[8][2]`` at +9.8 ps on ``clk`` and
``u_host.u_ahb.req_addr[7]`` at +13.4 ps on ``hclk``, the same as under
the old view. The worst
setup end is now ``u_input.ready_q`` D, a functional path that func times
too.

.. list-table:: ECO start on run 010's routed database, SS setup and FF hold
   :header-rows: 1

   * - view
     - setup
     - TNS
     - failing ends
     - hold
     - worst setup end
   * - scan_mode dropped (before 7706ec1)
     - -21.1 ps
     - -300.8 ps
     - 33
     - +9.8 ps
     - ``u_host.u_ahb.early`` SE
   * - scan_en and scan_mode dropped
     - -6.2 ps
     - -6.2 ps
     - 1
     - +9.8 ps
     - ``u_input.ready_q`` D

Setup and hold are the ``ECO start`` lines of the stage with each
constraint file, TNS is ``report_tns`` on the same extraction, and the
failing ends are the repair's count (RSZ-0094). Under the old view the
new one-round stage (run 015) still ends at -14.5 ps and stops the flow, as
it should. Under the new view it closes in one round.
