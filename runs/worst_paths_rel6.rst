Worst paths of release run rel6
===============================

Shortened from the sign-off command's reports of run rel6 (``timing/<mode>/<corner>``,
path group ``clk``), times in ns as the reports give them. Clock-tree lines are cut to
the leaf buffer and the clock pin.

Setup, func, SS (+53.9 ps)
--------------------------

.. code-block:: text

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: result_output/used[5]$_SDFF_PP0_
                        0.6800    0.9831 v input external delay
       2  15.99  0.0974 0.0634    1.0487 v input4694/Y (BUFx2_ASAP7_75t_R)
       3   3.09  0.0590 0.0468    1.0956 ^ result_output/_4320_/Y (NOR2x1_ASAP7_75t_SL)
       9  17.16  0.0727 0.0494    1.1738 v result_output/place3083/Y (BUFx2_ASAP7_75t_SL)
       1   0.61  0.0161 0.0535    1.3775 v result_output/_5112_/Y (XNOR2x2_ASAP7_75t_R)
                 0.0145 0.0000    1.4085 v result_output/used[5]$_SDFF_PP0_/D
      12   6.62  0.0164 0.0331    1.5202 ^ clkbuf_leaf_333_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       -0.0400    1.4812   clock uncertainty
                       -0.0188    1.4624   library setup time
                                  0.0539   slack (MET)

The input delay counts from the port registers' mean clock arrival (0.303 ns at the
reference pin). On rel5 the worst
path ran inside ``cluster/loop`` from ``half_c1`` to ``multiplier_a[0]`` at +27.1 ps
(``release_rel5.rst``). On rel6 the worst path before the ECO ran from
``cluster/loop/valid_c2`` to the address of ``queue_bank[0]`` at +27.1 ps, and the ECO's
setup swaps took it and its neighbours above 50 ps.

Hold, func, FF (+12.0 ps)
-------------------------

.. code-block:: text

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: cluster/pixel_bank[2].port/request_valid$_SDFF_PN0_
                        0.0000    0.1535 v input external delay
       1   0.57  0.0048 0.0113    0.1657 v hold7881/Y (BUFx2_ASAP7_75t_R)
       1   0.53  0.0048 0.0114    0.1771 v hold6725/Y (BUFx2_ASAP7_75t_R)
       1  12.43  0.0388 0.0206    0.1977 v input4761/Y (BUFx2_ASAP7_75t_R)
                 0.0544 0.0126    0.2103 v cluster/pixel_bank[2].port/request_valid$_SDFF_PN0_/SI
      14   9.36  0.0110 0.0293    0.1866 ^ clkbuf_leaf_312_clk_regs/Y (BUFx12_ASAP7_75t_L)
                        0.0080    0.1954   clock uncertainty
                        0.0029    0.1983   library hold time
                                  0.0120   slack (MET)

Hold, shift, FF (+12.1 ps)
--------------------------

.. code-block:: text

    Startpoint: cluster/accumulator/highest_column[5]$_DFFE_PP_
    Endpoint: cluster/loop/buffer/slots[107]$_DFFE_PP_
      16   8.77  0.0103 0.0208    0.1492 ^ clkbuf_leaf_200_clk_regs/Y (BUFx12_ASAP7_75t_L)
       3   4.00  0.0282 0.0363    0.1862 v cluster/accumulator/highest_column[5]$_DFFE_PP_/QN
                 0.0285 0.0014    0.1876 v cluster/loop/buffer/slots[107]$_DFFE_PP_/SI
      13   9.77  0.0111 0.0256    0.1736 ^ clkbuf_leaf_192_clk_regs/Y (BUFx12_ASAP7_75t_L)
                        0.0048    0.1755   library hold time
                                  0.0121   slack (MET)

A scan link with no logic, between two leaves of the register tree.

Setup, shift, SS (+3,002 ps)
----------------------------

.. code-block:: text

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[7] (output port clocked by clk)
                        2.5000    2.8021 v input external delay
       1   0.57  0.0106 0.0276    2.8316 v hold7539/Y (BUFx2_ASAP7_75t_R)
       1   4.01  0.0206 0.0343    2.8659 v scan_en_port_buffer7337/Y (BUFx4_ASAP7_75t_L)
      10  13.63  0.0236 0.0444    2.9595 v wire5534/Y (BUFx12f_ASAP7_75t_R)
      ...   38 more buffers of the scan_en net, 36 to 57 ps each
      15  17.08  0.0248 0.0435    4.4708 v wire5331/Y (BUFx16f_ASAP7_75t_R)
       1   9.68  0.0531 0.0480    4.5188 v scan_out_gate_7/Y (AND2x2_ASAP7_75t_L)
                 0.0236 0.0006    4.7598 v scan_out[7] (out)

The ``scan_en`` net reaches the tail gate of chain 7 through 40 buffers in series, about
1.7 ns, which the 10 ns shift period takes with 3 ns to spare. It is the buffer string
that electrical repair built on that net, and nothing in func depends on it.
