Runs
====

Every timing figure is at SS with 5% derates and 25 ps setup uncertainty.
Up to placement the clocks are ideal; from the clock tree on they are
propagated, and hold is judged at SS and FF with 8 ps uncertainty. Routed
figures use parasitics extracted by OpenROAD. DRC is the detailed router's
marker count.

========================== ================ ============= ========= ========= ========== ========== ============
Run                        Stage reached    WNS (ps)      TNS (ns)  Hold (ps) Overflow   Cells      Record
========================== ================ ============= ========= ========= ========== ========== ============
partition, first outline   placement        -80                                          43,676     r02
partition, 53% outline     placement        -86                                                     r02
partition, e1dfc89         placement        +13.7         0         +1.9      0.33% GP   49,570     r02
top, first RTL             placement        -134.2        -10.35    +10.5     1.37-1.50  54,489     r03
top, 5c151aa and e1dfc89   global placement not repaired                                 45,859     r03
window study               synthesis                                                     see r01    r01
partition, frozen outline  placement        +3.3          0         -8.2                 49,464     r04
partition, frozen outline  clock tree       +0.5          0         -22.5                54,449     r04
partition, frozen outline  global route     -37.2         -0.32     -13.6                54,777     r04
partition, frozen outline  routed, GDS      -49.2         -0.57     -14.6     0 DRC      54,777     r04
top, scan enable tiles     placement        -45.0         -0.88     +0.4                 54,346     r05
partition, frozen outline  ECO (swaps)      -5.6          -0.01     -14.6                54,777     r06
partition, frozen outline  final, extracted -5.6          -0.01     -14.6     0 DRC      54,777     r06
top, frozen outline        placement        -136.8        -22.46                         54,220     r07
top, frozen outline        clock tree       -250.5        -400.0    -266.8               61,630     r07
top, frozen outline        global route     not finished                                            r07
top, frozen outline        global route     -387.3        -478.26             306,093    61,630     r08
top, frozen outline        detailed, 20%    not finished                      118k DRC   61,630     r08
partition pass, 9ae9bfe    placement        0.0           0                              49,692     r08
partition pass, 9ae9bfe    clock tree       -13.2         -0.03                          54,618     r08
partition pass, 9ae9bfe    global route     -1.1          0         -7.9                 54,761     r08
top, r08 tree, M6 open     global route     -317.2        -404.47             40,254     61,630     r09
top, same, strip emptied   global route                                       39,744                r09
top, strip blocked         placement        not legalised                                           r09
top, M6 open, placed views placement        -40.3         -0.19     -9.9                 50,621     r09
top, M6 open, placed views clock tree       stopped                                                 r09
partition, signals to M5   placement        -0.3          0         -6.7                 49,687     r09
partition, signals to M5   clock tree       -6.7          -0.02     -7.5                 54,702     r09
partition, signals to M5   global route     -13.4         -0.01     -8.0                 55,458     r09
partition, signals to M5   routed, final    +7.9          0         -7.8      0 DRC      55,458     r09
top, routed views          placement        -80.7         -1.46     -9.9                 50,621     r10
top, routed views          clock tree       -203.8        -146.50   -167.1               57,586     r10
top, routed views          global route     -413.3        -214.41   -216.3    6,779      57,586     r10
top, routed views          detailed, pass 1                                   47,799 DRC 57,586     r10
top, routed views          detailed, pass 2                                   14,188 DRC 57,586     r10
top, chains by branch      placement        -21.9         -0.13     -9.9                 50,589     r10
top, chains by branch      global route     -309.5        -62.66    -142.8    10,986     57,666     r10
top, chains nearest next   placement        -54.1         -0.45                          50,643     r10
top, chains nearest next   global route     -309.7        -60.22    -130.1    9,724      57,645     r10
top, routed views          final, GDS       -294.6        -244.44   -216.8    14,188 DRC 57,586     r12
top, clamp copies          placement        -28.7         -0.27                          50,427     r13
top, clamp copies          clock tree       -124.8        -2.44     -73.1                59,632     r13
top, clamp copies          global route     -910.5        -81.76    -143.0    8,334      60,056     r13
top, new grid, placed view placement        -156.6        -7.42                          53,794     r14
top, earlier grid, same    placement        -362.5        -9.82               42,114 GR  53,451     r15
top, centre row band       placement        -120.3        -11.63              9,211 GR   52,268     r15
top, merges in block area  placement        -50.4         -2.09               14,455 GR  50,653     r15
top, band, routed views    placement        -295.6        -27.07                         53,563     r15
top, band, routed views    clock tree       -398.9        -149.61   -155.7               61,009     r15
top, band, routed views    global route     -719.9        -260.48             61,185     61,707     r15
partition, mended grid     routed, GDS      -1.3          -0.003    -10.4     0 DRC      114,087    r16
partition, mended grid     sign-off         -1.24         -0.001    -14.3                           r16
top, r15 placement probed  placement        -295.6        -27.07              44,233 GR  53,563     r17
top, edge by connection    placement        -296.3        -24.73              41,444 GR  53,603     r17
top, and cut-off cells     placement        -281.8        -40.74              73,711 GR  53,783     r17
top, merge bands           placement        -89.1         -10.06              2,854 GR   50,796     r17
top, bands and edge rules  placement        -89.1         -10.06              1,131 GR   50,768     r17
top, bands and edge rules  clock tree       -297.1        -26.93    -110.1               57,709     r17
top, bands and edge rules  global route     -557.4        -247.50   -325.3    7,369      58,211     r17
partition, port hold swaps ECO, final       -1.4          -0.001    -2.0      0 DRC      114,087    r18
partition, port hold swaps sign-off         +1.16         0         -8.6                            r18
top, bands and edge rules  routed, GDS      -386.9                            22,636 DRC 189,597    r17
top, bands and edge rules  sign-off, whole  -386.9        -120.8    -271.6                          r17
partition, hold buffers    hold stage route                                   0 DRC                 r19
partition, hold buffers    ECO, final       +2.4          0         +2.5      0 DRC      114,139    r19
partition, hold buffers    sign-off, whole  +2.2          0         +1.0                            r19
top, on the views of r19   placement        -91.7         -11.17                         50,672     r19
top, on the views of r19   clock tree       -278.1        -31.54    -120.9               57,547     r19
top, on the views of r19   global route     -384.9        -221.36   -223.6    6,334      58,076     r19
partition, mend, 95.04 um  global placement -46.2         -0.92                          51,141     r22
partition, mend, 95.04 um  placement        +9.0          0                              52,099     r22
partition, mend, 99.36 um  global placement -76.7         -46.89                         52,116     r22
partition, mend, 99.36 um  placement        -13.5         -0.01                          53,058     r22
partition, mend, 99.36 um  clock tree       -15.4         -0.03     -10.6                64,790     r22
partition, mend, 99.36 um  global route     stopped                           1,443                 r22
partition, f167bc5, 0.70   global route     -365.5        -48.0               42                    r24
partition, f542464, 0.62   global placement -35.4         -6.50                          51,872     r25
partition, f542464, 0.62   placement        -18.3         -0.02                          52,805     r25
partition, f542464, 0.62   clock tree       -30.2         -0.03     -5.1                 64,237     r25
partition, f542464, 0.62   global route     -20.1         -0.17     -14.4     0          65,911     r25
partition, f542464, 0.62   detailed route   stopped                                                 r25
top, on r24's trial tree   placement        -112.8        -12.68                         51,298     r25
top, on r24's trial tree   clock tree       -289.7        -29.67                         58,134     r25
top, on r24's trial tree   global route     -301.0        -57.31              1,000      58,554     r25
partition, 4728459, 0.62   global placement -77.4         -4.97                          51,785     r26
partition, 4728459, 0.62   placement        -18.6         -0.02                          52,739     r26
partition, 4728459, 0.62   clock tree       -23.8         -0.02     +1.7                 64,227     r26
partition, 4728459, 0.62   global route     -37.1         -0.54     -7.8      0          65,332     r26
partition, 4728459, 0.62   detailed route                                     0 DRC                 r26
partition, 4728459, 0.62   sign-off, whole  -3.3          -0.005    +1.5                            r26
top, on the views of r26   placement        -89.0         -12.49                         51,305     r26
top, on the views of r26   clock tree       -252.2        -39.59                         58,220     r26
top, on the views of r26   global route     -296.4        -104.54   -240.3    2,032      58,659     r26
partition, make signoff    sign-off, whole  -3.3          -0.005    +1.5      0 DRC                 r27
top, make signoff          global route     -296.4        -104.54   -240.3    2,032      58,659     r27
top, make signoff          routed, ECO      -299.1        -73.48    -223.9    15,548 DRC 58,659     r27
top, make signoff          sign-off, whole  -299.1        -70.18    -225.1                          r27
partition, 2e963dc         placement        +7.4          0                              53,053     r28
partition, 2e963dc         clock tree       -1.0          -0.001    +4.6                 64,743     r28
partition, 2e963dc         global route     -27.4         -0.26               0          66,318     r28
partition, 2e963dc         detailed route                                     0 DRC                 r28
partition, 2e963dc         sign-off, whole  -27.3         -0.117                                    r28
partition, port registers  placement        +7.4          0                              53,062     r29
partition, port registers  clock tree       -0.8          -0.001    +2.8                 64,770     r29
partition, port registers  global route     -55.2         -1.02     -8.1      0          66,542     r29
partition, port registers  detailed route                                     0 DRC                 r29
partition, port registers  sign-off, whole  -11.8         -0.018                                    r29
top, on the views of r29   placement        -116.1        -15.22    -30.8                51,287     r30
top, on the views of r29   clock tree       -278.8        -40.62    -130.1               58,208     r30
top, on the views of r29   global route     -297.7        -85.51    -235.1    2,880      58,678     r30
top, on the views of r29   routed, ECO      -327.1        -86.61    -238.0    15,320 DRC 58,678     r30
partition, read clock leaf clock tree       -0.8          -0.001    +2.8                 64,742     r31
partition, read clock leaf global route     -18.4         -0.37     -8.4      0          66,374     r31
partition, read clock leaf detailed route                                     0 DRC                 r31
partition, read clock leaf sign-off, whole  +0.5          0         +3.3                            r31
top, partition clock delay clock tree       -278.8        -37.26    -130.1               58,253     r32
top, partition clock delay global route     -299.6        -61.32    -270.1    2,496      58,735     r32
top, delay by hold balance clock tree       -278.8        -37.44    -130.1               58,240     r33
top, delay by hold balance global route     -322.1        -69.84    -247.3    2,618      58,732     r33
top, delay by hold balance routed, ECO      -362.7        -75.06    -234.4    14,221 DRC 58,732     r33
top, delay by hold balance sign-off, slack  -362.7        -68.37    -234.4                          r33
========================== ================ ============= ========= ========= ========== ========== ============

The overflow column gives the share of routing tiles over capacity (GP, from
global placement), the weighted congestion that global placement reports,
the global router's total overflow (GR, from ``scripts/route_probe.tcl`` on
the placed database), or the detailed router's final marker count (DRC).

* r01: first synthesis and the window depth (``r01_first_synthesis.rst``)
* r02: partition placement (``r02_partition_place.rst``)
* r03: top placement (``r03_top_place.rst``)
* r04: partition outline, clock tree, routing and GDS (``r04_partition_route.rst``)
* r05: top placement with the scan enable split into tiles (``r05_top_scan_enable.rst``)
* r06: partition ECO by threshold swap, and the final stage (``r06_partition_eco.rst``)
* r07: top on the frozen outline: placement, clock tree, global route (``r07_top_route.rst``)
* r08: top routed with overflow, clock tree study, and the next partition pass (``r08_top_route.rst``)
* r09: M6 over the partitions for the top, and the partition routed with it (``r09_top_m6.rst``)
* r10: the top on the routed partition's views, to its detailed route (``r10_top_routed.rst``)
* r11: the partition's VSS drop above the lookup RAMs, and the macro grid's halo (``r11_partition_grid.rst``)
* r12: the top's final database, GDS and first whole sign-off run (``r12_top_signoff.rst``)
* r13: the top with a clamp register at each clamp, to its global route (``r13_top_clamp.rst``)
* r14: the top's power grid sized for the static drop, and its congestion at global route (``r14_top_grid.rst``)
* r15: the centre row merge held in its trunk, and the top's congestion before the clock tree (``r15_top_row_merge.rst``)
* r16: the partition on the mended grid, routed and judged whole (``r16_partition_signoff.rst``)
* r17: the final and south row merges held in the top block area (``r17_top_merge_bands.rst``)
* r18: port path hold and the last setup miss of r16, by threshold swaps (``r18_partition_hold_eco.rst``)
* r19: hold buffers on the partition's input port paths, routed with the rest (``r19_partition_hold_buffers.rst``)
* r20: the top routed on the views of the signed-off partition, and judged whole (``r20_top_on_r19.rst``)
* r21: the ingress's lanes along the west margin, and VSS straps in the VDD_SW slot (``r21_top_ingress_ground.rst``)
* r22: the mended window on a taller partition (``r22_partition_window_mend.rst``)
* r23: flipped macros and channel feet in the partition (``r23_partition_macro_flip.rst``)
* r24: the due read under held-back releases, and the partition laid out again (``r24_partition_due_read.rst``)
* r25: the forced pick of the release engine, the partition to its detailed route, and macro pins on the M4 tracks (``r25_partition_forced_pick.rst``)
* r26: the cut of an endless run, and the partition routed on the raised macros (``r26_partition_stream_cut.rst``)
* r27: make signoff from a clean checkout, with the bump list of the present die (``r27_make_signoff.rst``)
* r28: the partition of the engine mend, with clock cells off the rail ends and its status register at the pin (``r28_partition_engine_mend.rst``)
* r29: the partition with every port register at its pin (``r29_partition_port_registers.rst``)
* r30: the top on the views of r29, to GDS (``r30_top_on_r29.rst``)
* r31: the partition with the register file's read clock on its own leaf, signed off (``r31_partition_read_clock.rst``)
* r32 and r33: a delay at each partition's clock pin at the top (``r32_top_partition_clock_delay.rst``)
