Run top-04
==========

State ``353bae6b58ca7008``, 10667 cells of the top's own logic after synthesis, design area 121393 um2 with the lanes and macros (83% utilization), final overflow 0.0972. Slacks are at the slow corner in ps, with placement parasitics and ideal clocks, after repair at placement. The lanes are timed by the views in ``build/cpr_lane/abstract``.

This is the first run against the lane's own views, which the lane's flow
wrote from the placed lane of run lane-09. The die follows from the lane's
LEF, 212.112 x 136 um, with the 52 um spine, the 12 um channel and the 8 um
port strips, and comes to 492.224 x 300 um. Run top-03 placed against the
scratch abstract of 204 x 136 um on a die of 476 x 300 um.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-03
     - top-04
   * - lane views
     - scratch, 204 x 136 um
     - placed lane, 212.112 x 136 um
   * - die
     - 476 x 300 um
     - 492.224 x 300 um
   * - setup WNS in func, capture and mbist
     - 61.6 ps
     - 101.1 ps
   * - setup TNS
     - 0.0 ps
     - 0.0 ps
   * - hold WNS
     - 5.4 ps
     - 3.2 ps
   * - final overflow
     - 0.0952
     - 0.0972
   * - design area
     - 116862 um2
     - 121393 um2

The worst path is of the same kind in both runs, a west input of lane 1
through its port buffer to the first feed register in the spine. The lane's
own paths are not in these figures, since the views stand for them, and the
worst path from a lane pin, ``u_lane1/out_data[87]`` to the deskew register
``u_deskew1.word[87]``, meets with 101.6 ps after 321 ps of the view's clock
to output.

Slacks by mode
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS
   * - func
     - 101.1
     - 0.0
     - 3.2
   * - capture
     - 101.1
     - 0.0
     - 3.2
   * - mbist
     - 101.1
     - 0.0
     - 3.2
   * - shift
     - 421.4
     - 0.0
     - 3.2
   * - tap
     - 101.1
     - 0.0
     - 3.2

Worst func paths
----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 101.1
     - ``lane_data[301] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[77]$_DFF_P_``
   * - 101.6
     - ``u_lane1 (rising edge-triggered flip-flop clocked by core_clk)``
     - ``u_deskew1.word[87]$_DFF_P_``
   * - 102.6
     - ``u_fec_output.fec_data[558]$_DFF_P_``
     - ``fec_data[558] (output port clocked by core_clk)``
   * - 103.6
     - ``u_lane_registers.cfg_miss_limit[2]$_DFFE_PP_``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 105.7
     - ``u_lane_registers.cfg_threshold[5]$_DFFE_PP_``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``

Worst capture paths
-------------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 101.1
     - ``lane_data[301] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[77]$_DFF_P_``
   * - 101.6
     - ``u_lane1 (rising edge-triggered flip-flop clocked by core_clk)``
     - ``u_deskew1.word[87]$_DFF_P_``
   * - 102.6
     - ``u_fec_output.fec_data[558]$_DFF_P_``
     - ``fec_data[558] (output port clocked by core_clk)``
   * - 103.6
     - ``u_lane_registers.cfg_miss_limit[2]$_DFFE_PP_``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 105.7
     - ``u_lane_registers.cfg_threshold[5]$_DFFE_PP_``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``

Worst mbist paths
-----------------

.. list-table::
   :header-rows: 1

   * - slack
     - start
     - end
   * - 101.1
     - ``lane_data[301] (input port clocked by core_clk)``
     - ``u_lane_feed.east_data_1[77]$_DFF_P_``
   * - 101.6
     - ``u_lane1 (rising edge-triggered flip-flop clocked by core_clk)``
     - ``u_deskew1.word[87]$_DFF_P_``
   * - 102.6
     - ``u_fec_output.fec_data[558]$_DFF_P_``
     - ``fec_data[558] (output port clocked by core_clk)``
   * - 103.6
     - ``u_lane_registers.cfg_miss_limit[2]$_DFFE_PP_``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
   * - 105.7
     - ``u_lane_registers.cfg_threshold[5]$_DFFE_PP_``
     - ``u_lane0 (rising edge-triggered flip-flop clocked by core_clk)``
