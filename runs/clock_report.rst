Clock report across the hierarchy
=================================

``make clock-report`` (scripts/clock_report.tcl) times the final top and the four routed partitions flat in OpenSTA,
each level's final netlist with its extracted parasitics, and reports the sample clock's insertion delay from the ADC
clock pin to every clk_smp register and SRAM clock pin, in func_h and func_l at both corners. The tables below come
from the release run, ``make signoff`` with the release bars in a clean checkout at commit 60312c6, on the top and
the partition that the same run built (Closure round, section Partition bench at a release); the first release run at
commit a42bef5 and the first run on the fifth final top, at commit aa75df6, printed the same tables. Each corner
reads the parasitics with the extraction rules' capacitance scaled as sign-off scales it (slow 1.12, fast 0.88). Times
are in ns; the capture registers count from the falling edge, on which they capture outside test mode.

The clock muxes' own registers take the clock ahead of the tree, since they switch it, and are listed but not judged.
The session counts 1,156 drivers without parasitics (build/flat/annotation_*.rpt), none of them partly annotated. The
first run's list, of the same length, was read driver by driver against the final netlists of both levels, and none of
them drives a load: 896 are the outputs of the clock trees' dummy loads, 256 are the partitions' unused SRAM
``A_DOUT`` pins and 4 are unused APB inputs (``apb_penable``, ``apb_pprot``).

func_h, slow corner::

   group             sinks       min       max      mean    spread
   top_registers      3314     4.449     4.783     4.644     0.334
   top_clock_muxes       7     0.438     4.654     1.687     4.216
   top_srams             3     4.542     4.640     4.592     0.098
   u_channel0         1933     4.502     4.752     4.676     0.250
   u_channel1         1933     4.346     4.596     4.515     0.250
   u_channel2         1933     4.322     4.572     4.492     0.250
   u_channel3         1933     4.392     4.642     4.563     0.250
   overall           11056     0.438     4.783     4.585     4.344
   tree_sinks        11049     4.322     4.783     4.586     0.461

   PASS insertion delay 4.783 ns within 5.1 ns
   PASS spread 0.461 ns within 0.7 ns

func_h, fast corner::

   group             sinks       min       max      mean    spread
   top_registers      3314     1.896     2.082     1.986     0.186
   top_clock_muxes       7     0.180     2.000     0.717     1.820
   top_srams             3     1.912     1.988     1.947     0.076
   u_channel0         1933     1.941     2.051     2.018     0.109
   u_channel1         1933     1.832     1.941     1.904     0.109
   u_channel2         1933     1.831     1.940     1.903     0.109
   u_channel3         1933     1.878     1.987     1.954     0.109
   overall           11056     0.180     2.082     1.956     1.903
   tree_sinks        11049     1.831     2.082     1.957     0.252

   PASS insertion delay 2.082 ns within 5.1 ns
   PASS spread 0.252 ns within 0.7 ns

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Insertion delay, most (ns)
     - Spread over the tree's sinks (ns)
     - Result
   * - func_h slow
     - 4.783
     - 0.461
     - PASS
   * - func_h fast
     - 2.082
     - 0.252
     - PASS
   * - func_l slow
     - 4.773
     - 0.461
     - PASS
   * - func_l fast
     - 2.079
     - 0.252
     - PASS

The limits are the specification's: 5.1 ns of insertion delay and 0.7 ns of spread, in both bands at both corners.
