===============================================================================
Kariba-RXDEC runs
===============================================================================

1. Run table
============

Each run that decided something is listed in the next table, with its record.
Slack is at the SS corner in ps and TNS in ns. Synthesis runs are timed with
ideal clocks and no wires, and their routing figures do not apply.

========== =========== ========= ========== ====== ======= ======= ======== ===== ============ ===============================
Date       Level       Stage     Cells      WNS    TNS     Hold    Overflow DRC   Area (um2)   Record
========== =========== ========= ========== ====== ======= ======= ======== ===== ============ ===============================
2026-12-25 rxdec_lane  synthesis 28,300     -126   -30.3   n/a     n/a      n/a   3,696        2026-12-25-lane-synth.rst
2026-12-25 rxdec_lane  synthesis 27,630     -47    -6.9    n/a     n/a      n/a   3,501        2026-12-25-lane-synth.rst
2026-12-25 rxdec_lane  synthesis 27,639     -73    n/a     n/a     n/a      n/a   3,493        2026-12-25-lane-synth.rst
2026-12-25 rxdec_lane  synthesis 44,497     -106   n/a     n/a     n/a      n/a   5,355        2026-12-25-lane-synth.rst
2026-12-25 rxdec_top   synthesis 49,268     n/a    n/a     n/a     n/a      n/a   6,568        2026-12-25-lane-synth.rst
2026-12-25 rxdec_lane  floorplan n/a        n/a    n/a     n/a     n/a      n/a   n/a          2026-12-25-lane-floorplan.rst
2026-12-25 rxdec_lane  placement 32,927     -86    -33.3   -4      n/a      n/a   4,504        2026-12-25-lane-place.rst
2026-12-25 rxdec_lane  placement 32,521     -33    -5.4    0       n/a      n/a   4,236        2026-12-25-lane-place.rst
2026-12-25 rxdec_lane  placement 32,399     -51    -17.7   -0.3    n/a      n/a   4,214        2026-12-25-lane-place.rst
2026-12-25 rxdec_lane  placement 32,551     -4.7   -0.05   -0.3    n/a      n/a   4,238        2026-12-25-lane-place.rst
2026-12-25 rxdec_lane  placement 32,593     -1.3   -0.01   -0.3    n/a      n/a   4,245        2026-12-25-lane-place.rst
2026-12-25 rxdec_lane  placement 32,836     -4.1   -0.04   0.3     n/a      n/a   4,253        2026-12-25-lane-place.rst
2026-12-25 rxdec_top   floorplan n/a        n/a    n/a     n/a     n/a      n/a   n/a          2026-12-25-top-floorplan.rst
2026-12-25 rxdec_top   placement 57,456     -804   -2,600  -11     n/a      n/a   8,153        2026-12-25-top-place.rst
2026-12-25 rxdec_top   placement 58,428     -107   -540.2  -12     n/a      n/a   8,263        2026-12-25-top-place.rst
2026-12-25 rxdec_top   placement 57,958     -61    -207.9  -12     n/a      n/a   8,188        2026-12-25-top-place.rst
2026-12-25 rxdec_lane  clock     36,936     -5.2   -0.00   10      n/a      n/a   n/a          2026-12-25-lane-route.rst
2026-12-25 rxdec_lane  glb route 36,936     n/a    n/a     n/a     7        n/a   n/a          2026-12-25-lane-route.rst
2026-12-25 rxdec_lane  glb route 37,302     -28    -1.0    10      0        n/a   n/a          2026-12-25-lane-route.rst
2026-12-25 rxdec_lane  final     37,302     -25    -0.8    -1.1    0        0     4,701        2026-12-25-lane-route.rst
2026-12-26 rxdec_top   placement 58,770     -147   -35.5   n/a     n/a      n/a   8,280        2026-12-25-top-place.rst
2026-12-26 rxdec_lane  placement n/a        -10.2  n/a     n/a     n/a      n/a   n/a          2026-12-26-lane-eco.rst
2026-12-26 rxdec_lane  clock     34,755     -19.3  -0.2    9.6     n/a      n/a   n/a          2026-12-26-lane-eco.rst
2026-12-26 rxdec_lane  glb route 34,938     -38.5  -3.9    8.0     0        n/a   n/a          2026-12-26-lane-eco.rst
2026-12-26 rxdec_lane  final     35,191     -73.9  -3.5    7.1     0        0     4,587        2026-12-26-lane-eco.rst
2026-12-26 rxdec_top   clock     65,977     -108   -4.3    -26     n/a      n/a   n/a          2026-12-26-top-cts.rst
2026-12-26 rxdec_top   glb route n/a        -2,142 n/a     -837    0 (50)   n/a   n/a          2026-12-26-top-cts.rst
2026-12-26 rxdec_top   placement 58,753     -133   -41.8   n/a     n/a      n/a   8,314        2026-12-25-top-place.rst
2026-12-26 rxdec_top   clock     64,765     -117   -2.9    -81     n/a      n/a   n/a          2026-12-26-top-cts.rst
2026-12-26 rxdec_top   glb route n/a        n/a    n/a     n/a     122      n/a   n/a          2026-12-26-top-cts.rst
2026-12-26 rxdec_top   placement 57,626     -253   -229.7  n/a     n/a      n/a   8,209        2026-12-26-top-route.rst
2026-12-26 rxdec_top   placement 57,676     -44.8  -0.12   n/a     n/a      n/a   8,228        2026-12-26-top-route.rst
2026-12-26 rxdec_top   clock     65,453     -70.7  -1.6    -15.5   n/a      n/a   n/a          2026-12-26-top-route.rst
2026-12-26 rxdec_top   glb route 70,302     -176   -2.8    -7.9    0 (11)   n/a   n/a          2026-12-26-top-route.rst
2026-12-26 rxdec_top   final     70,302     -102   -2.5    -14.5   0        3     9,512        2026-12-26-top-route.rst
2026-12-26 rxdec_top   placement 57,899     -3.6   -0.01   n/a     n/a      n/a   8,218        2026-12-26-top-run8.rst
2026-12-26 rxdec_top   clock     63,885     -16.3  -0.1    -264.7  n/a      n/a   n/a          2026-12-26-top-run8.rst
2026-12-26 rxdec_top   glb route 65,873     -50.6  -0.7    -124.3  0 (6)    n/a   n/a          2026-12-26-top-run8.rst
2026-12-26 rxdec_top   final     65,873     -70.2  -0.3    -128.9  0        1     n/a          2026-12-26-top-run8.rst
2026-12-26 top short   placement 55,451     -181.6 -0.55   n/a     n/a      n/a   7,937        2026-12-26-top-run8.rst
2026-12-26 top short   clock     64,172     -287.2 -7.2    -49.0   n/a      n/a   n/a          2026-12-26-top-run8.rst
2026-12-26 rxdec_top   placement 57,798     -9.9   -0.02   n/a     n/a      n/a   n/a          2026-12-26-top-run9.rst
2026-12-26 rxdec_top   clock     67,857     -86.3  -0.5    -6.4    n/a      n/a   n/a          2026-12-26-top-run9.rst
2026-12-26 rxdec_top   glb route 69,540     -45.3  -0.6    -1.4    0 (5)    n/a   n/a          2026-12-26-top-run9.rst
2026-12-26 rxdec_top   final     69,809     -18.8  -0.2    -3.4    0        0     9,413        2026-12-26-top-run9.rst
2026-12-26 top short   placement 55,754     -2.1   -0.00   n/a     n/a      n/a   n/a          2026-12-26-top-run9.rst
2026-12-26 top short   clock     63,910     -24.6  -0.3    -18.7   n/a      n/a   n/a          2026-12-26-top-run9.rst
2026-12-26 top short   glb route n/a        -1,675 n/a     -600    0        n/a   n/a          2026-12-26-top-run9.rst
2026-12-27 rxdec_lane  placement 32,500     -1.3    -0.01   n/a     n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  clock     34,081     +2.0    0.0     11.3    n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  glb route 34,220     -12.2   -0.1    9.2     0        n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  placement 32,271     -2.5    -0.01   -0.0    n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  clock     33,797     +2.3    0.0     11.2    n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  glb route 33,971     -12.8   -0.2    5.8     0        n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  final     33,976     +2.4    0.0     7.3     0        0     n/a          2026-12-27-closure.rst
2026-12-27 rxdec_top   clock     n/a        -74.4   -0.3    -2.3    n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_top   glb route n/a        -190.6  n/a     -96.7   0 (5)    n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_top   clock     n/a        -176.9  n/a     n/a     n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_top   clock     66,786     -63.6   -0.3    -36.8   n/a      n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_top   glb route n/a        -89.1   n/a     -74.8   0        n/a   n/a          2026-12-27-closure.rst
2026-12-27 rxdec_top   routed    n/a        -31.4   -0.12   -47.9   0        0     n/a          2026-12-27-closure.rst
2026-12-27 rxdec_lane  final     n/a        -10.8   -0.02   8.2     0        0     n/a          2026-12-27-lane5-top11.rst
2026-12-27 rxdec_lane  final     35,208     +5.7    0.0     8.2     0        0     4,530        2026-12-27-lane5-top11.rst
2026-12-27 rxdec_top   final     69,380     -19.7   -0.03   -15.0   0        0     9,406        2026-12-27-lane5-top11.rst
2026-12-27 rxdec_top   placement n/a        -5.3    -0.01   n/a     n/a      n/a   n/a          2026-12-27-top12.rst
2026-12-27 rxdec_top   clock     68,101     -121.5  -1.1    0.6     n/a      n/a   n/a          2026-12-27-top12.rst
2026-12-27 rxdec_top   glb route n/a        -267.9  -54.9   -5.5    0        n/a   n/a          2026-12-27-top12.rst
2026-12-27 rxdec_top   final     69,825     -146.1  -8.73   9.4     0        0     9,479        2026-12-27-top12.rst
2026-12-27 top short   glb route n/a        -856.5  n/a     -418.4  0        n/a   n/a          2026-12-27-top12.rst
2026-12-27 top short   glb route n/a        -132.2  -2.3    -32.8   0        n/a   n/a          2026-12-27-top12.rst
2026-12-27 top short   routed    n/a        -103.1  -0.78   -43.2   0        0     n/a          2026-12-27-top12.rst
2026-12-27 rxdec_top   placement 58,388     -64.7   -0.12   n/a     n/a      n/a   n/a          2026-12-27-top13.rst
2026-12-27 rxdec_top   clock     70,009     -191.4  -1.3    -8.9    n/a      n/a   n/a          2026-12-27-top13.rst
2026-12-27 rxdec_top   glb route n/a        -129.4  -1.0    -2.4    0        n/a   n/a          2026-12-27-top13.rst
2026-12-27 rxdec_top   final     71,451     +5.6    0.0     8.2     0        0     9,647        2026-12-27-top13.rst
2026-12-27 top short   placement 56,850     -11.8   -0.02   n/a     n/a      n/a   n/a          2026-12-27-top13.rst
2026-12-27 top short   clock     67,663     -138.2  -1.0    -6.7    n/a      n/a   n/a          2026-12-27-top13.rst
2026-12-27 top short   glb route n/a        -122.0  -2.4    -21.1   0        n/a   n/a          2026-12-27-top13.rst
2026-12-27 top short   final     69,613     -14.5   -0.01   10.0    0        0     9,394        2026-12-27-top13.rst
2026-12-28 rxdec_top   placement 58,388     -64.7   -0.12   n/a     n/a      n/a   n/a          2026-12-27-top15.rst
2026-12-28 rxdec_top   clock     69,264     -162.3  -1.2    -20.6   n/a      n/a   n/a          2026-12-27-top15.rst
2026-12-28 rxdec_top   glb route 70,319     -94.9   -1.2    -6.7    0        n/a   n/a          2026-12-27-top15.rst
2026-12-28 top short   placement 56,850     -11.8   -0.02   n/a     n/a      n/a   n/a          2026-12-27-top15.rst
2026-12-28 top short   clock     67,652     -138.2  -1.0    -26.1   n/a      n/a   n/a          2026-12-27-top15.rst
2026-12-28 top short   glb route 68,977     -113.6  -2.2    -17.6   0        n/a   n/a          2026-12-27-top15.rst
2026-12-28 rxdec_top   final     71,318     +4.9    0.0     10.0    0        0     n/a          2026-12-27-top15.rst
2026-12-28 top short   final     69,667     -16.7   -0.03   10.0    0        0     n/a          2026-12-27-top15.rst
2026-12-28 rxdec_top   clock     69,264     -161.8  -1.2    -20.2   n/a      n/a   n/a          2026-12-28-top17.rst
2026-12-28 rxdec_top   glb route 70,274     -75.0   n/a     -3.5    0        n/a   n/a          2026-12-28-top17.rst
2026-12-28 rxdec_top   final     n/a        +5.2    0.0     10.0    0        0     9,604        2026-12-28-top17.rst
2026-12-28 top short   final     n/a        -9.5    -0.01   -6.5    0        0     n/a          2026-12-28-top17.rst
2026-12-28 top short   final     n/a        +5.1    0.0     9.9     0        0     9,507        2026-12-28-short19.rst
2026-12-28 rxdec_top   final     n/a        +3.9    0.0     10.0    0        0     9,612        2026-12-28-short19.rst
2026-12-28 rxdec_lane  clock     35,049     -6.4    -0.00   10.3    n/a      n/a   n/a          2026-12-28-lane6.rst
2026-12-28 rxdec_lane  glb route 35,314     -30.1   -0.9    10.3    0        n/a   n/a          2026-12-28-lane6.rst
2026-12-28 rxdec_lane  final     35,335     +2.2    0.0     6.8     0        0     4,545        2026-12-28-lane6.rst
2026-12-29 rxdec_top   clock     69,408     -141.7  -2.1    -31.4   n/a      n/a   n/a          2026-12-29-top-tree.rst
2026-12-29 rxdec_top   final     72,845     -43.3   -0.7    10.0    0        n/a   n/a          2026-12-29-top-tree.rst
2026-12-29 rxdec_top   clock     69,875     -84.9   -1.7    -25.6   n/a      n/a   n/a          2026-12-29-top-tree.rst
2026-12-29 rxdec_lane  clock     35,049     -6.4    -0.00   10.3    n/a      n/a   n/a          2026-12-29-faults.rst
2026-12-29 rxdec_lane  glb route 35,314     -30.1   -0.9    10.3    0        n/a   n/a          2026-12-29-faults.rst
2026-12-29 rxdec_lane  final     35,335     +2.2    0.0     6.8     0        0     4,545        2026-12-29-faults.rst
2026-12-29 rxdec_top   placement 58,600     -83.3   -0.20   n/a     n/a      n/a   n/a          2026-12-29-faults.rst
2026-12-29 rxdec_top   clock     71,537     -128.4  -1.3    -8.9    n/a      n/a   n/a          2026-12-29-faults.rst
2026-12-29 rxdec_top   glb route 71,951     -160.8  -1.8    1.6     0        n/a   n/a          2026-12-29-faults.rst
2026-12-29 top short   placement 57,098     -260.1  -0.65   n/a     n/a      n/a   n/a          2026-12-29-faults.rst
2026-12-29 top short   clock     67,189     -291.0  -1.1    -3.8    n/a      n/a   n/a          2026-12-29-faults.rst
2026-12-29 top short   glb route 67,991     -292.0  -2.2    -9.7    0        n/a   n/a          2026-12-29-faults.rst
2026-12-30 rxdec_top   placement n/a        -42.6   -0.24   n/a     n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-30 rxdec_top   clock     69,666     -127.7  -2.4    -21.5   n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-30 rxdec_top   placement n/a        -252.0  -33.7   n/a     n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-30 rxdec_top   placement 55,977     -31.0   -0.23   n/a     n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-30 rxdec_top   clock     68,191     -79.7   -15.2   -3.7    n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-30 rxdec_top   glb route 68,961     -150.3  -26.3   7.2     0        n/a   n/a          2026-12-30-top32.rst
2026-12-30 top short   placement 57,349     -189.8  -0.89   n/a     n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-30 top short   clock     67,937     -260.5  -3.5    -10.5   n/a      n/a   n/a          2026-12-30-top32.rst
2026-12-31 rxdec_lane  placement 32,981     -4.5   -0.06   0.0     n/a      n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 rxdec_lane  clock     35,049     -6.4   -0.00   10.3    n/a      n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 rxdec_lane  glb route 35,314     -30.1  -0.9    10.3    0        n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 rxdec_lane  final     35,335     +2.2   0.0     6.8     0        0     4,545        2026-12-31-rebuild.rst
2026-12-31 rxdec_top   placement 55,977     -31.0  -0.23   n/a     n/a      n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 rxdec_top   clock     68,191     -79.7  -15.2   -3.7    n/a      n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 rxdec_top   glb route 68,961     -150.3 -26.3   7.2     0        n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 top short   placement 56,683     -31.0  -0.23   n/a     n/a      n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 top short   clock     67,571     -66.3  -0.4    -20.8   n/a      n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 top short   glb route 69,153     -80.1  -0.3    -32.2   0        n/a   n/a          2026-12-31-rebuild.rst
2026-12-31 rxdec_lane  final     35,335     +2.2   0.0     6.8     0        0     4,545        2026-12-31-models.rst
2026-12-31 rxdec_top   clock     68,191     -79.7  -15.2   -3.7    n/a      n/a   n/a          2026-12-31-models.rst
2026-12-31 rxdec_top   glb route 69,165     -151.8 -31.3   3.2     0        n/a   n/a          2026-12-31-models.rst
2026-12-31 top short   clock     67,571     -66.3  -0.4    -20.8   n/a      n/a   n/a          2026-12-31-models.rst
2026-12-31 top short   glb route 69,061     -186.5 -0.4    -22.5   0        n/a   n/a          2026-12-31-models.rst
2027-01-01 rxdec_lane  final     35,335     +2.2   0.0     6.8     0        0     4,545        2027-01-01-lane-faults.rst
2027-01-01 rxdec_top   clock     68,191     -79.7  -15.2   -3.7    n/a      n/a   n/a          2027-01-01-top44.rst
2027-01-01 rxdec_top   glb route 69,165     -151.8 -31.3   3.2     0        n/a   n/a          2027-01-01-top44.rst
2027-01-01 rxdec_top   ECO 1     n/a        -29.3  n/a     n/a     n/a      n/a   n/a          2027-01-01-top44.rst
2027-01-01 top short   clock     67,571     -66.3  -0.4    -20.8   n/a      n/a   n/a          2027-01-01-top44.rst
2027-01-01 top short   glb route 69,153     -80.1  -0.2    -32.2   0        n/a   n/a          2027-01-01-top44.rst
2027-01-01 top short   ECO 2     n/a        +12.9  0.0     10.0    n/a      0     n/a          2027-01-01-top44.rst
2027-01-01 rxdec_lane  final     35,335     +2.2   0.0     6.8     0        0     n/a          2027-01-01-top46.rst
2027-01-01 rxdec_top   clock     68,191     -79.7  -15.2   -3.7    n/a      n/a   n/a          2027-01-01-top46.rst
2027-01-01 rxdec_top   glb route 68,961     -150.3 -26.3   7.2     0        n/a   n/a          2027-01-01-top46.rst
2027-01-01 rxdec_top   ECO 1     n/a        -34.1  -0.59   n/a     n/a      n/a   n/a          2027-01-01-top46.rst
2027-01-01 top short   clock     67,571     -66.3  -0.4    -20.8   n/a      n/a   n/a          2027-01-01-top46.rst
2027-01-01 top short   glb route 69,153     -80.1  -0.3    -32.2   0        n/a   n/a          2027-01-01-top46.rst
2027-01-01 top short   ECO 1     n/a        +5.3   0.0     10.0    n/a      n/a   n/a          2027-01-01-top46.rst
========== =========== ========= ========== ====== ======= ======= ======== ===== ============ ===============================

The three final rows marked 2026-12-27-lane5-top11.rst are sign-off runs:
the lane's fifth run after its first ECO pass and after its second,
size-only pass (SIGNOFF PASS), and the top's run 11 with that lane. Their
hold figure is the worst at FF.
The final rows of runs 13 to 16 also give their sign-off runs' setup at SS
and hold at FF.

The rows of 2026-12-27 marked 2026-12-27-top13.rst are run 13 of the top and
run 14 of the shorter revision (placement, clock and global route after the
stages' repairs, hold at FF, the flow's own figures with both corners
loaded, in which the worst setup of the clock and global route rows is a
``ctl_clk`` path; cells as the flow's reports count them), and their final
layouts as sign-off reads them (worst setup at SS, worst hold at FF, area
the cell area of the sign-off run).

The third and fourth rows are the lane at ``SBOX_COUNT`` 16 and 32 after the
second round unit and the new S-box form were added. Area is standard-cell area without
SRAMs. The top's count holds the four lanes as black boxes, and the top was
not timed, since the lane has no Liberty view yet.

Placement rows are read after detailed placement with placement parasitics
and ideal clocks, and their hold figure is the FF corner's. The six lane
rows are the runs of the lane placement record in order, the SLVT share of
the fifth (25.4%) being over the limit. The top's placement has the lanes
as black boxes without timing, and its area is its own cells.

Rows from the clock tree on are read with propagated clocks, the hold figure
being the FF corner's. The final rows are on extracted parasitics, and their
DRC figure counts the router's own markers. The lane's final area of the
second run is the cell area that its sign-off run reports.
The top's last rows are placement runs 6 and 7 and the tree, route and
final layout of run 7; its final row's DRC figure counts the router's
markers, and its area is the cell area of its sign-off run.
The top's global route row is the stage that removed its overflow only after
its 50 iterations, read on the guides before repair, and the stage was
stopped during the repair. The last global route row ended with 122
overflowing gcells after 50 iterations and wrote no checkpoint.
The rows of 2026-12-26 from the second placement at -3.6 ps on are run 8
on the RTL of 250a69c. Its final row is the detailed route without an ECO
stage, read by the flow's final report; the sign-off run of that layout is
in the run record. The two ``top short`` rows are the shorter revision of
run 8, which was stopped in its global route's hold repair.
The rows from the placement at -9.9 ps on are run 9, on the same netlist as
run 8. Its clock row's setup figure is the control clock's mixed corner
latency (run record, section 3). Its final row is the layout after the ECO
stage and is read by sign-off: setup in func at SS, hold the worst of both
modes and all corners (-3.4 ps at FF in shift; func hold passes), area the
cell area of the sign-off run. The shorter revision's global route row is
read on the guides at SS (hold at SS too), where the stage stopped.

The rows of 2026-12-27 are the lane's third run (placement, clock, global
route; stopped for its outline) and fourth run (from placement to final),
both on the RTL of 9e7e908, and the top's runs 10 (clock, global route),
10b (clock) and 11 (clock, global route) on the RTL of 69ae2d5. The lane's
final row is read by the flow's own extraction; its sign-off run is in the
record. The top's global route rows are read on the guides before repair.
Run 11's routed row is read at the start of its ECO stage on the flow's
extraction (two corners loaded), with the router's own marker count; the
run was stopped in its ECO, and no top run of this flow has a final
layout.

The last rows of 2026-12-27 are run 12 of the top, made by make from an
empty folder with the fifth lane (placement, clock, global route after its
repair, final layout as sign-off reads it, area the cell area of the
sign-off run), and run 12 of the shorter revision: its global route with
M6 and M7 at the base's adjustment (on the guides before repair, hold at FF,
where the stage stopped), its global route with M6 and M7 whole (after the
stage's repair, hold at FF), and its detailed route as its ECO stage reads
it (two corners loaded, hold at FF, the router's own marker count).

The last two rows are run 19 of the shorter revision and run 20 of the
base, both made again from the late clock stage with commit 04d6d1b and
read by sign-off (setup in func at SS, hold the worst of both modes and
all corners, area the cell area of the sign-off run). Run 19 gave SIGNOFF
PASS; run 20's first sign-off ended with an error in the fault check
(disk full), and its third gave SIGNOFF PASS (build/signoff/top20c).

The three rows marked 2026-12-28-lane6.rst are the lane's sixth run, made
by make from an empty folder on commit 42c4146 (clock and global route as
the flow reports them, setup at SS and hold at FF; final as sign-off reads
it, area the cell area of the sign-off run).
The three rows of 2026-12-29 before the last six are the lane's eighth run,
made by make from an empty folder on commit c8fae46 (clock and global
route as the flow reports them, setup at SS and hold at FF; final as
sign-off reads it, area the cell area of the sign-off run), equal to the
sixth run's. The last six rows are runs 30 and 31 on the mended RTL
(commit eb0d135), stopped after global route; hold at placement is with
ideal clocks and not given.

The rows of 2026-12-30 are the top's runs 34 (placement and clock), 37
(placement) and 38 (base), and 39 (shorter revision), made by make on
commits 9a1445c, a672a8f and 113a70c (flow figures, setup at SS and hold at
FF with both corners loaded, TNS in ns). Runs 34 and 37 were stopped, and
runs 38 and 39 had not reached a final layout when this was written.

The rows of 2026-12-31 are lane run 9 and the top's runs 40 (base) and 41
(shorter revision), made by make from an empty folder on commit d70a699
(flow figures as above; the lane's final row as sign-off reads it). The
lane's rows and the base's equal those of lane run 8 and run 38, and the
shorter revision's placement and clock rows those of run 35. Runs 40 and 41
had not reached a final layout when this was written.

The five rows before the last are lane run 10 and the top's runs 42
(base) and 43 (shorter revision), made by make from an empty folder on commits 6f60bc4
(lane) and a425c90 (top, against the released lane models). Their
placement rows equal those of runs 40 and 41 and are not repeated. Runs 42
and 43 differ from runs 40 and 41 from global route on, and did not reach
a final layout: their build folder was lost with its machine.

The last row, of 2027-01-01, is lane run 11, made by make from an empty
folder on commit d236be0 and signed off under make with the overrides that make
signoff passed before that commit (final row as sign-off reads it).

The six rows after it are the top's runs 44 (base) and 45 (shorter
revision), made by make from an empty top folder on commit 809408c against
lane run 11 and its released models. Their placement rows equal those of
runs 40 and 41 and are not repeated. The ECO rows are the repair's own
figures in its session: the base's first pass before its hold repair,
and the shorter revision's second pass, with hold at SS and FF. Neither run had reached a final layout when this
was written.

The last seven rows are lane run 12 and the top's runs 46 (base) and 47
(shorter revision), made by make from an empty folder on commit 74aa8c8.
Lane run 12's row gives its flow figures, which equal lane run 11's
sign-off, and its views equal the released models byte for byte; it was
not signed off again. The top's placement rows equal those of runs 44 and
45 and are not repeated. The ECO rows are the first pass's own figures in
its session after its setup repair, the shorter revision's hold after its
padding. Neither top run had reached a final layout when this was written.
