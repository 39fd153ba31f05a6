The 1.2 GHz grade: starting point
=================================

Release 1.6's RTL, before any change for the grade, taken through synthesis and placement at 833 ps with
the grade's constraints (``constraints/mimo_tile_1200.func.sdc``, ``constraints/satinwood_mimo_1200.func.sdc``)
and the flow's settings of release 1.6. The tile's RTL is release 1.5's, since ECO 2 changed the top alone.
The top placed release 1.6's routed tile by its abstract and its slow timing view. Each level was built in
a folder of its own (``make BUILD=build/start/LEVEL LEVEL=LEVEL measure``) and measured after detailed
placement (stage ``8_detail_place``): slow corner, the constraints' derates and uncertainty, ideal clocks,
wires estimated from placement (``flow/grade_measure.tcl``, ``scripts/grade_measure.py``).

In the path tables, ``cell`` is the sum of the cell arcs of the data path, clock to output included, and
``wire`` the sum of the net arcs, which under placement's estimate hold only the wires' RC delay: the load
of a long wire shows in the delay of the cell that drives it. ``clock`` is the launch clock's arrival
less the capture clock's, plus the setup uncertainty of 27 ps and the capture register's setup time.

Synthesis
---------

Synthesis times the netlist against the clock it is given, so at 833 ps it built faster arithmetic than
at 909 ps and estimated the clock met at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 909 ps (release 1.6)
     - Cells at 833 ps
     - Area at 909 ps
     - Area at 833 ps
   * - ``mimo_tile``
     - 10,453
     - 11,033 (+5.5%)
     - 1,447.1 um2
     - 1,501.3 um2 (+3.7%)
   * - ``satinwood_mimo`` (own cells)
     - 34,520
     - 36,012 (+4.3%)
     - 5,095.2 um2
     - 5,243.8 um2 (+2.9%)

Tile
----

Worst setup slack -16.7 ps, total -160.5 ps, 29 failing endpoints; hold +23.3 ps. SLVT 11.1% of the
placed cells (1,321 of 11,929), utilization 69.2%.

::

   unit                             endpoints  failing    worst        TNS
   u_gradient                            1408       22    -16.7     -114.8
   u_filter                              1008        5    -15.9      -21.2
   u_error                                196        2    -14.1      -24.5
   ports                                  147        0    220.3        0.0
   u_control                               25        0    442.3        0.0
   level's own registers                   44        0    566.6        0.0

::

     slack   cell   wire  clock pins  start -> end
     -16.7  792.0    2.4   55.4   39  u_gradient.window_9[81]$_DFF_P_ -> u_gradient.gradient[96]$_DFF_P_
     -15.9  789.6    3.1   56.3   38  u_filter.window_cr[9]$_DFF_P_ -> u_filter.product_q[4][13]$_DFF_P_
     -14.1  787.8    2.9   56.2   45  u_error.held_i[1]$_DFF_P_ -> u_error.product_i[22]$_DFF_P_
     -10.4  782.1    3.0   58.2   44  u_error.held_i[1]$_DFF_P_ -> u_error.product_i[23]$_DFF_P_
      -9.6  783.5    3.8   55.3   43  u_gradient.window_9[41]$_DFF_P_ -> u_gradient.gradient[61]$_DFF_P_
      -9.6  789.5    2.9   50.4   38  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[8]$_DFF_P_
      -9.4  783.4    3.7   55.2   43  u_gradient.window_9[41]$_DFF_P_ -> u_gradient.gradient[62]$_DFF_P_
      -9.2  783.2    3.8   55.2   43  u_gradient.window_9[41]$_DFF_P_ -> u_gradient.gradient[58]$_DFF_P_
      -8.6  787.2    3.8   50.6   41  u_gradient.window_9[41]$_DFF_P_ -> u_gradient.gradient[56]$_DFF_P_
      -5.7  781.5    2.4   55.2   37  u_gradient.window_9[31]$_DFF_P_ -> u_gradient.gradient[32]$_DFF_P_
      -5.4  780.4    2.9   55.2   39  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[14]$_DFF_P_
      -4.6  778.4    2.8   56.6   38  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[12]$_DFF_P_
      -3.7  778.9    2.6   55.1   43  u_gradient.window_9[49]$_DFF_P_ -> u_gradient.gradient[76]$_DFF_P_
      -3.7  782.8    2.7   51.2   43  u_gradient.window_9[31]$_DFF_P_ -> u_gradient.gradient[40]$_DFF_P_
      -3.6  777.5    2.7   56.6   38  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[13]$_DFF_P_
      -3.6  777.4    2.8   56.6   38  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[11]$_DFF_P_
      -3.4  778.1    2.5   56.0   41  u_filter.taps_co[33]$_DFF_P_ -> u_filter.product_q[2][13]$_DFF_P_
      -3.1  777.0    2.9   56.4   38  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[10]$_DFF_P_
      -3.1  777.0    2.9   56.4   38  u_gradient.window_9[7]$_DFF_P_ -> u_gradient.gradient[9]$_DFF_P_
      -2.8  782.3    2.5   51.1   39  u_gradient.window_9[81]$_DFF_P_ -> u_gradient.gradient[101]$_DFF_P_

Top
---

Worst setup slack -141.5 ps, total -6,545.4 ps, 166 failing endpoints; hold +22.9 ps. SLVT 24.8% of the
own placed cells (9,757 of 39,367), utilization of the top's rows 19.8%.

::

   unit                             endpoints  failing    worst        TNS
   u_correlation                         2459      146   -141.5    -6351.7
   u_gradient_tree                       2525       20    -19.1     -193.4
   u_tap_accumulators                    1036        0     15.3        0.0
   ports                                  328        0     26.9        0.0
   level's own registers                 4000        0    117.1        0.0
   u_input_stage                         2414        0    150.3        0.0
   u_tap_broadcast                       4635        0    195.4        0.0
   u_output_stage                        1045        0    200.1        0.0
   u_core_config                          261        0    279.5        0.0
   u_reset_ctrl                            36        0    351.6        0.0
   u_ring_node                            403        0    556.3        0.0

::

     slack   cell   wire  clock pins  start -> end
     491.3  242.1   53.3   46.4   12  u_reset_ctrl.core_reset$_DFF_P_ -> u_reset_ctrl.u_core_reset_sync.first_stage$_DFF_P_
     522.2  226.0   37.1   47.6    8  u_reset_ctrl.ring_reset$_DFF_P_ -> u_reset_ctrl.u_ring_reset_sync.first_stage$_DFF_P_
     556.3  247.1    0.1   29.3   14  u_tap_accumulators.snapshot_words[132]$_DFF_P_ -> u_ring_node.ring_o_data[4]$_DFF_P_
     560.6  248.6    1.2   22.4    8  u_tap_accumulators.snapshot_words[43]$_DFF_P_ -> u_ring_node.ring_o_data[11]$_DFF_P_
     565.2  242.9    0.7   24.0   12  u_tap_accumulators.snapshot_words[129]$_DFF_P_ -> u_ring_node.ring_o_data[1]$_DFF_P_
     566.4  242.0    0.6   24.0   12  u_tap_accumulators.snapshot_words[226]$_DFF_P_ -> u_ring_node.ring_o_data[2]$_DFF_P_
     572.4  236.1    0.6   23.9   12  u_tap_accumulators.snapshot_words[128]$_DFF_P_ -> u_ring_node.ring_o_data[0]$_DFF_P_
     583.7  219.6    0.2   29.4   12  u_tap_accumulators.snapshot_words[131]$_DFF_P_ -> u_ring_node.ring_o_data[3]$_DFF_P_
     627.6  176.3    1.0   28.0    8  u_tap_accumulators.snapshot_words[176]$_DFF_P_ -> u_ring_node.ring_o_data[16]$_DFF_P_
     628.9  174.6    1.2   28.2    8  u_tap_accumulators.snapshot_words[178]$_DFF_P_ -> u_ring_node.ring_o_data[18]$_DFF_P_
     631.4  172.3    1.3   28.0    8  u_tap_accumulators.snapshot_words[180]$_DFF_P_ -> u_ring_node.ring_o_data[20]$_DFF_P_
     631.8  171.9    1.1   28.1    8  u_tap_accumulators.snapshot_words[181]$_DFF_P_ -> u_ring_node.ring_o_data[21]$_DFF_P_
     634.9  169.1    1.0   27.9    8  u_tap_accumulators.snapshot_words[177]$_DFF_P_ -> u_ring_node.ring_o_data[17]$_DFF_P_
     639.2  165.1    0.6   28.0    8  u_tap_accumulators.snapshot_words[183]$_DFF_P_ -> u_ring_node.ring_o_data[23]$_DFF_P_
     641.0  163.4    0.6   28.0    8  u_tap_accumulators.snapshot_words[184]$_DFF_P_ -> u_ring_node.ring_o_data[24]$_DFF_P_
     645.3  165.0    0.2   22.4    8  u_tap_accumulators.snapshot_words[238]$_DFF_P_ -> u_ring_node.ring_o_data[14]$_DFF_P_
     645.5  158.3    1.2   28.0    8  u_tap_accumulators.snapshot_words[182]$_DFF_P_ -> u_ring_node.ring_o_data[22]$_DFF_P_
     646.0  158.5    0.4   28.3    8  u_tap_accumulators.snapshot_words[5]$_DFF_P_ -> u_ring_node.ring_o_data[5]$_DFF_P_
     646.0  162.4    0.4   24.1    4  u_ring_node.action_value[16]$_DFF_P_ -> u_core_config.action_fire_value[16]$_DFF_P_
     646.6  158.2    0.1   28.0    8  u_tap_accumulators.snapshot_words[175]$_DFF_P_ -> u_ring_node.ring_o_data[15]$_DFF_P_
    -141.5  860.6   64.0   49.9   37  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[31]$_DFF_P_
    -138.0  852.1   63.9   55.1   35  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[30]$_DFF_P_
    -130.7  844.1   64.4   55.1   39  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[15]$_DFF_P_
    -130.4  849.8   63.9   49.7   35  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[27]$_DFF_P_
    -121.5  835.1   64.0   55.5   35  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[26]$_DFF_P_
    -121.4  826.3   64.4   63.7   38  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[14]$_DFF_P_
    -120.1  833.8   64.3   55.0   37  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[13]$_DFF_P_
    -117.2  830.6   64.4   55.1   34  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[12]$_DFF_P_
    -116.2  834.6   63.9   50.7   35  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[29]$_DFF_P_
    -114.4  842.5   41.1   63.6   44  u_output_stage.g_column[3].column_y[9]$_DFF_P_ -> u_correlation.term_8[14]$_DFF_P_
    -111.6  824.6   63.8   56.2   33  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[28]$_DFF_P_
    -111.5  829.3   64.4   50.7   34  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[11]$_DFF_P_
    -104.7  839.6   43.2   54.9   46  u_output_stage.g_column[4].column_x[11]$_DFF_P_ -> u_correlation.corr_8[79]$_DFF_P_
    -104.7  847.7   34.6   54.9   49  u_output_stage.g_column[4].column_x[9]$_DFF_P_ -> u_correlation.corr_8[47]$_DFF_P_
    -102.7  807.2   63.8   64.7   32  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.corr_8[25]$_DFF_P_
     -96.9  823.7   42.4   63.7   37  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.term_8[29]$_DFF_P_
     -94.4  830.3   41.0   56.0   42  u_output_stage.g_column[3].column_y[9]$_DFF_P_ -> u_correlation.term_8[13]$_DFF_P_
     -91.4  830.8   42.0   51.3   33  u_output_stage.g_column[3].column_y[2]$_DFF_P_ -> u_correlation.term_8[25]$_DFF_P_
     -89.9  845.5   21.4   55.9   43  u_output_stage.g_column[4].column_x[11]$_DFF_P_ -> u_correlation.corr_8[95]$_DFF_P_
     -89.6  832.5   34.6   55.1   47  u_output_stage.g_column[4].column_x[9]$_DFF_P_ -> u_correlation.corr_8[46]$_DFF_P_
    5241.0  671.5   31.4 4056.1   27  ring_i_addr[13] -> u_ring_node.ring_o_data[22]$_DFF_P_
    5242.5  669.9   31.4 4056.1   27  ring_i_addr[13] -> u_ring_node.ring_o_data[20]$_DFF_P_
    5242.7  679.1   27.5 4050.5   27  ring_i_addr[13] -> u_ring_node.ring_o_data[7]$_DFF_P_
    5242.8  669.5   31.3 4056.3   27  ring_i_addr[13] -> u_ring_node.ring_o_data[18]$_DFF_P_
    5242.9  669.5   31.4 4056.2   27  ring_i_addr[13] -> u_ring_node.ring_o_data[21]$_DFF_P_
    5245.3  675.1   29.0 4050.6   27  ring_i_addr[13] -> u_ring_node.ring_o_data[10]$_DFF_P_
    5247.0  661.3   35.5 4056.1   27  ring_i_addr[13] -> u_ring_node.ring_o_data[16]$_DFF_P_
    5247.2  665.5   31.1 4056.0   27  ring_i_addr[13] -> u_ring_node.ring_o_data[17]$_DFF_P_
    5248.8  659.4   35.6 4056.1   27  ring_i_addr[13] -> u_ring_node.ring_o_data[23]$_DFF_P_
    5249.1  671.7   28.6 4050.5   27  ring_i_addr[13] -> u_ring_node.ring_o_data[14]$_DFF_P_
    5249.2  665.2   35.2 4050.4   27  ring_i_addr[13] -> u_ring_node.ring_o_data[24]$_DFF_P_
    5249.4  671.2   28.8 4050.7   27  ring_i_addr[13] -> u_ring_node.ring_o_data[9]$_DFF_P_
    5249.4  671.2   28.7 4050.6   27  ring_i_addr[13] -> u_ring_node.ring_o_data[12]$_DFF_P_
    5250.3  671.6   27.6 4050.5   27  ring_i_addr[13] -> u_ring_node.ring_o_data[8]$_DFF_P_
    5250.4  658.0   35.2 4056.2   27  ring_i_addr[13] -> u_ring_node.ring_o_data[19]$_DFF_P_
    5250.6  672.1   26.6 4050.8   27  ring_i_addr[13] -> u_ring_node.ring_o_data[5]$_DFF_P_
    5251.0  670.0   28.3 4050.5   27  ring_i_addr[13] -> u_ring_node.ring_o_data[11]$_DFF_P_
    5251.9  669.4   28.0 4050.5   27  ring_i_addr[13] -> u_ring_node.ring_o_data[15]$_DFF_P_
    5252.1  670.5   26.8 4050.6   27  ring_i_addr[13] -> u_ring_node.ring_o_data[6]$_DFF_P_
    5252.9  661.6   34.9 4050.4   27  ring_i_addr[13] -> u_ring_node.ring_o_data[28]$_DFF_P_

Reading
-------

- Every failing path of the tile lies inside one unit and runs register to register through its
  arithmetic (38 to 45 pins, 2 to 4 ps of wire). The tile misses by 17 ps at placement, before the
  tree and the repairs of the flow.
- The top misses in two units. The correlation's stage-8 products (``corr_8``, ``term_8``) miss by up
  to 141.5 ps, and the gradient tree by up to 19.1 ps. The accumulators, the broadcast and the
  flag's compare, the rest of the update loop, keep at least +15.3 ps.
- The correlation's worst paths start at the output stage's symbol registers of columns 3 and 4 and end
  in the correlation, fenced in column 5. About 370 ps of each path is spent before the first
  product gate: the symbol bit crosses one to two columns and drives every partial product of the three
  lags through two inverters of 80 and 116 ps. The products themselves take about 550 ps.
- The ports keep +26.9 ps and the top's own registers +112.8 ps.
