Scan chains by clock domain
===========================

The block has 7,113 scan flops, 7,022 on ``clk`` and 91 on ``pclk`` (the APB bridge and
the registers that it writes, clocked through the test clock mux). In func the two clocks
are asynchronous, so a scan link from a flop of one clock to the SI pin of the other is a
crossing there, and only shift times it for hold.

On release run rel5 the scan stage ordered the chains by location alone and the clock-tree
stage restitched them leaf by leaf, with the leaves of both clocks in one tour. We counted
the links between domains in rel5's two chain files with the flops' clocks traced back
through buffers, clock gates and the mux's functional leg:

.. list-table::
   :header-rows: 1

   * - Chain order
     - Links between domains
   * - rel5, scan stage (``scan_chains.txt``)
     - 72, all on chain 7
   * - rel5, clock-tree stage (``scan_chains_cts.txt``)
     - 12, all on chain 7

A link that joins two flops of one clock at placement and two clocks after the tree is
timed for hold at placement and not at sign-off. ``make stage_margins`` found six such SI
pins on rel5 (``apb_bridge/apb_prdata[10]`` among them), and each link between the two
trees also costs hold buffers in shift.

Fix
---

The scan stage now takes the core clock's flops first and the other domains after them,
each in the same serpentine, and cuts the chains as before. The clock-tree stage splits
each chain into its runs of one domain and tours the leaves of each run on its own, in the
order of the runs, so the boundary stays where the scan stage put it. Both stages write a
chain report (``reports/scan_chains_scan.rpt`` and ``reports/scan_chains_cts.rpt``) with
each chain's flops by domain and every link between domains, and the shift stage writes
the shift hold of each such link at both corners (``reports/shift_cross_links.rpt``).

Trial s8a ran the flow of rel5 with this change from rel5's netlist to global route, on
five threads:

.. code-block:: text

    scan_chains_cts.rpt
    chain 7 flops 889 clk 798 pclk 91
    links between clock domains 1
    chain 7 position 798 from cluster/loop/beam_c6\[4\]$_DFF_P_ (clk) to apb_bridge/apb_prdata\[8\]$_SDFFE_PN0P_ (pclk)

    shift_cross_links.rpt
    apb_bridge/apb_prdata\[8\]$_SDFFE_PN0P_/SI fast 12.9 slow 58.5

.. list-table::
   :header-rows: 1

   * - Figure
     - rel5
     - s8a
   * - Links between domains, scan and clock-tree stages
     - 72 and 12
     - 1 and 1
   * - Hold buffers, clock tree + shift + global route
     - 1,600 + 244 + 297
     - 1,646 + 224 + 310
   * - Setup at global route, before and after repair
     - +12.6 and +51.2 ps
     - +8.3 and +50.3 ps

The 91 APB flops fill the end of chain 7, so the chains keep their lengths (889 or 890
flops). The shift hold figure of the crossing link is from placement parasitics; the
release record gives it at sign-off.

s8a was not routed, and its stage margins were not judged, since that needs a sign-off
run. ``scan_flush`` reads the final chain file, so the release run checks the new order
on the final netlist.

Release run rel6
----------------

rel6 built the chains of s8a, and ``scan_flush`` passed on its final netlist. At sign-off
the crossing link has +33.4 ps of shift hold at FF and +81.5 ps at SS, against 15.0 to
35.1 ps at FF on the 12 links of rel5, and func times it as a crossing (+1,084.6 ps
against its 1,250 ps maximum delay).

``stage_margins`` still found one SI pin timed for hold at placement and not at sign-off,
``apb_bridge/apb_prdata[8]``. The boundary stayed at position 798 of chain 7, but the flop
behind it changed: the scan stage put ``apb_bridge/request_data[8]`` there, and the
restitch, which tours the APB run's leaves from the end of the core run, put
``apb_prdata[8]`` there. At placement that pin was fed from another APB flop:

.. code-block:: text

    scan_chains_scan.rpt  chain 7 position 798 from ingest/.../negative_rise_registered\[1\]$_DFF_P_ (clk) to apb_bridge/request_data\[8\]$_DFFE_PP_ (pclk)
    scan_chains_cts.rpt   chain 7 position 798 from cluster/loop/beam_c6\[4\]$_DFF_P_ (clk) to apb_bridge/request_data\[8\]$_DFFE_PP_ (pclk)   (after the fix)

The restitch now starts each run after the first with the flop that starts it in the scan
stage's order, and tours the rest of its leaf and then the other leaves from there. On
s8a's placed database the clock-tree stage then keeps ``request_data[8]`` behind the
boundary, with the same 1,646 hold buffers. That fix came after rel6 and has not been
through a release run.
