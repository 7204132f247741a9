.. ------------------------------------------------------------------
.. table.rst  table of the flow runs
.. ------------------------------------------------------------------

==========
Flow runs
==========

Every run of the flow that decided something is listed in the following
table, newest last. Slacks are at the slow corner (1.08 V, 125 C) with 5%
derates and 235 ps of setup uncertainty; before the clock tree they use ideal
clocks. Area is the standard-cell area without macros. GR marks a figure
read at global routing, and SO one read by the sign-off command. A commit
names the RTL and constraints of its run; the stage scripts of the routed
runs before 27507f3 were not yet committed. Rows marked derivative are of
``evenlode_rxb_dual``; the others are of ``evenlode_rxb``. The area of the
derivative's synthesis row is its standard-cell area without macros.

Continuous integration (``make ci``) runs both levels side by side, the
released one at 6 threads and the derivative at 9. On a clean clone of
c784e80 (release 2.0) with an empty home folder it passed in 29.0 minutes:
22.3 for the released level and 28.9 for the derivative. With the ECO
stage, on a clean clone of 39f1ee8, it passed in 47.7 minutes: 37.6 for the
released level and 47.6 for the derivative.

==========  =======  ================  ==========  ========  ==========  =========  =====  ==========  ================
Date        Commit   Stage reached     WNS (ns)    TNS (ns)  Hold (ns)   Overflow   DRC    Area (um2)  Record
==========  =======  ================  ==========  ========  ==========  =========  =====  ==========  ================
2026-12-20  119998b  synthesis, 2      -1.24 est.  n/a       n/a         n/a        n/a    2,366,691   first synthesis
                     engines
2026-12-20  119998b  synthesis, 1      -1.24 est.  n/a       n/a         n/a        n/a    1,421,181   first synthesis
                     engine
2026-12-20  97eb2b0  placement         +0.073      0.000     -0.596      n/a        n/a    1,682,646   trial placement
2026-12-20  9da71d6  placement,        +0.198      0.000     -0.616      n/a        n/a    1,685,561   none
                     frozen outline
2026-12-20  9da71d6  global route      n/a         n/a       n/a         26 edges   n/a    n/a         notch routing
                     (notch column
                     without tracks)
2026-12-20  9da71d6  detailed route    +0.393 GR   0.000     +0.058 GR   4 edges    25     1,726,708   notch routing
                     (sample pin                                         (free
                     shorts)                                             tracks)
2026-12-20  f6f81da  GDS, func         +0.309      0.000     +0.170      n/a        0      n/a         sign-off timing
                     repaired only     (-0.153               (-0.064 SO
                                       SO)                   shift)
2026-12-20  27507f3  GDS, all modes    +0.176      0.000     +0.222      17 edges   0      1,732,144   sign-off timing,
                     repaired          (+0.133               (+0.048 SO  (free                         full sign-off
                                       SO)                   fast)       tracks)
2026-12-20  03a9846  GDS, rebuilt      +0.176      0.000     +0.222      17 edges   0      1,732,144   closure
                     as reference                            (+0.053     (free
                                                             fast)       tracks)
2026-12-20  6e6c184  GDS, bank gap,    +0.253      0.000     +0.244      15 edges   0      1,729,900   closure
                     post-route        (+0.149               (+0.092 SO  (free
                     repair            SO)                   fast)       tracks)
2026-12-20  ac61401  GDS, release      +0.253      0.000     +0.244      15 edges   0      1,729,948   release 1.0
                     1.0, signed       (+0.149               (+0.092 SO  (free
                     off               SO)                   fast)       tracks)
2026-12-20  eccac9c  synthesis,        -1.69       n/a       n/a         n/a        n/a    2,365,175   derivative trial
                     derivative        est.                                                            placement
2026-12-20  eccac9c  placement,        +0.327      0.000     -0.514      n/a        n/a    2,793,156   derivative trial
                     derivative                                                                        placement
                     trial outline
2026-12-20  058a1c8  placement,        -0.098      -0.173    -0.518      n/a        n/a    2,792,340   derivative trial
                     derivative                                                                        placement
                     frozen outline
2026-12-20  058a1c8  GDS, derivative   +0.314      0.000     +0.075      136 edges  0      2,892,324   derivative first
                     first full        (+0.189               (+0.108 SO  (free                         pass
                     pass              SO)                   fast)       tracks)
2026-12-20  b05c79e  GDS, released     +0.253      0.000     +0.244      15 edges   0      1,729,948   released rebuild
                     rebuilt at 6                                        (free
                     threads                                             tracks)
2026-12-20  9afc352  GDS, derivative   +0.314      0.000     +0.075      136 edges  0      2,892,324   derivative first
                     sign-off with     (+0.189               (+0.108 SO  (free                         pass
                     --record, PASS    SO)                   fast)       tracks)
2026-12-20  6ad2a11  GDS, released     +0.253      0.000     +0.244      15 edges   0      1,729,948   record 2.0
                     sign-off with     (+0.149               (+0.092 SO  (free
                     --record, PASS    SO)                   fast)       tracks)
2026-12-21  6d179f0  testbench,        n/a         n/a       n/a         n/a        n/a    n/a         two-engine cases
                     derivative,
                     four new cases
2026-12-21  1bbf01a  mutant proofs,    n/a         n/a       n/a         n/a        n/a    n/a         carrier mutants
                     carrier loop
2026-12-21  d0f0e1c  GDS, derivative   +0.161      0.000     +0.082      13 edges   0      2,892,595   derivative
                     row-end straps,   (-0.153                           (free                         routing, drop
                     derived           SO)                               tracks)
                     adjustments
2026-12-21  1bbf01a  GDS, derivative   +0.141      0.000     +0.051      3 edges    0      2,898,368   derivative
            work     density 0.65,     (-0.221                           (free                         routing
            tree     a22oi_1 spaced,   SO)                               tracks)
                     not kept
2026-12-21  42a3bd3  GDS, derivative   +0.109      0.000     +0.067      13 edges   0      2,893,362   record 2.0
                     repair at sign-   (+0.140               (+0.102 SO  (free
                     off capacitance   SO)                   fast)       tracks)
2026-12-21  c784e80  GDS, released,    +0.253      0.000     +0.244      15 edges   0      1,729,948   release 2.0
                     release run,      (+0.149               (+0.092 SO  (free
                     PASS, record      SO)                   fast)       tracks)
                     compared
2026-12-21  c784e80  GDS, derivative,  +0.109      0.000     +0.067      13 edges   0      2,893,362   release 2.0
                     release run, no   (+0.140               (+0.102 SO  (free
                     DRC deck          SO)                   fast)       tracks)
2026-12-21  b38c41f  GDS, derivative,  +0.109      0.000     +0.067      13 edges   0      2,893,362   release 2.0
                     whole sign-off    (+0.140               (+0.102 SO  (free
                     alone, PASS,      SO)                   fast)       tracks)
                     0 DRC markers
2026-12-21  4f8473a  GDS, released,    +0.258      0.000     +0.055      none on    0      1,738,511   timing loop ECO
                     timing loop       (+0.127               (+0.092 SO  the
                     ECO, whole sign-  SO)                   fast)       touched
                     off PASS,                                           nets
                     record written
2026-12-21  4f8473a  GDS, derivative,  +0.109      0.000     +0.067      none on    0      2,893,362   timing loop ECO
                     timing loop       (+0.140               (+0.101 SO  the               and 8,543
                     ECO; whole sign-  SO)                   fast)       touched           added
                     off cut off in                                      nets
                     DRC, 24 checks
                     passed
2026-12-21  4f8473a  GDS, derivative,  +0.109      0.000     +0.067      none on    0      2,901,950   timing loop ECO
                     timing loop       (+0.140               (+0.101 SO  the               SO
                     ECO, whole sign-  SO)                   fast)       touched
                     off alone PASS,                                     nets
                     record written
2026-12-21  39f1ee8  GDS, released,    +0.258      0.000     +0.055      none on    0      1,738,511   release 2.1
                     release 2.1       (+0.127               (+0.092 SO  the
                     run from a        SO)                   fast)       touched
                     clean clone,                                        nets
                     make ci PASS,
                     whole sign-off
                     PASS, record
                     compared
2026-12-21  39f1ee8  GDS, derivative,  +0.109      0.000     +0.067      none on    0      2,901,950   release 2.1
                     release 2.1       (+0.140               (+0.101 SO  the               SO
                     run from a        SO)                   fast)       touched
                     clean clone,                                        nets
                     make ci PASS,
                     whole sign-off
                     PASS, record
                     compared
2026-12-22  7b8a7b5  GDS, released,    +0.338      0.000     +0.081      46 GR      0      1,755,597   release 2.2
                     release 2.2,      (+0.319               (+0.084 SO  edges,                SO
                     new flow run;     SO)                   fast)       free
                     whole sign-off                                      tracks
                     PASS (a019c85),
                     record written
2026-12-22  7b8a7b5  GDS, derivative,  +0.120      0.000     +0.049      45 GR      0      2,914,838   release 2.2
                     release 2.2,                                        edges,
                     new flow run;                                       free
                     SO electrical                                       tracks
                     FAIL, 2 SRAM
                     pins over slew
2026-12-22  c6e0cff  GDS, derivative,  +0.120      0.000     +0.049      45 GR      0      2,914,838   release 2.2
                     slew repaired     (+0.122               (+0.065 SO  edges,
                     after hold, one   SO)                   worst)      free
                     macro pin; SO                                       tracks
                     electrical PASS
2026-12-23  a218a42  GDS, derivative,  +0.120      0.000     +0.049      45 GR      0      2,914,838   release 2.2
                     release 2.2,      (+0.122               (+0.065 SO  edges,            SO
                     whole sign-off    SO)                   fast)       free
                     alone PASS,                                         tracks
                     record written
2026-12-23  ae94dac  GDS, released,    +0.338      0.000     +0.081      46 GR      0      1,755,597   release 2.2
                     release 2.2       (+0.319               (+0.084 SO  edges,            SO
                     run from a        SO)                   fast)       free
                     clean clone,                                        tracks
                     whole sign-off
                     PASS, record
                     compared
2026-12-23  ae94dac  GDS, derivative,  +0.120      0.000     +0.049      45 GR      0      2,914,838   release 2.2
                     release 2.2       (+0.122               (+0.065 SO  edges,            SO
                     run from a        SO)                   fast)       free
                     clean clone,                                        tracks
                     whole sign-off
                     PASS, record
                     compared
2026-12-23  33856b7  GDS, released,    +0.222      0.000     +0.074      7 GR       0      1,794,110   release 2.3
                     release 2.3,      (+0.169               (+0.086 SO  edges,            SO
                     new flow run;     SO)                   fast)       free
                     whole sign-off                                      tracks
                     alone PASS
                     (af7b697),
                     record written
2026-12-23  33856b7  GDS, derivative,  +0.097      0.000     +0.060      50 GR      0      2,965,900   release 2.3
                     release 2.3,      (+0.128               (+0.091 SO  edges,            SO
                     new flow run;     SO)                   fast)       free
                     whole sign-off                                      tracks
                     alone PASS
                     (7287a43),
                     record written
2026-12-23  cd12a02  GDS, released,    +0.060      0.000     +0.060      2 GR       0      1,839,431   release 2.4
                     release 2.4,      (+0.083               (+0.091 SO  edges,
                     first layout;     SO)                   fast)       free
                     SO slack and                                        tracks
                     electrical
                     PASS; make ci
                     FAIL, final
                     utilization
                     65.6%
2026-12-23  cd12a02  GDS,              +0.082      0.000     +0.019      2 GR       0      3,010,794   release 2.4
                     derivative,       (+0.115               (+0.060 SO  edges,
                     release 2.4,      SO)                   fast)       free
                     first layout;                                       tracks
                     SO slack and
                     electrical
                     PASS; make ci
                     FAIL, final
                     utilization
                     65.3%
2026-12-23  db47b6f  GDS, released,    +0.206      0.000     +0.071      1 GR       0      1,813,961   release 2.4
                     release 2.4,      (+0.241               (+0.091 SO  edge,             SO
                     synthesis at      SO)                   fast)       free
                     highest effort,                                     tracks
                     second
                     placement
                     repair only;
                     final
                     utilization
                     65.0%; whole
                     sign-off alone
                     PASS, record
                     written
2026-12-23  db47b6f  GDS,              +0.112      0.000     +0.047      1 GR       0      2,982,676   release 2.4
                     derivative,       (+0.129               (+0.093 SO  edge,             SO
                     release 2.4,      SO)                   fast)       free
                     synthesis at                                        tracks
                     highest effort,
                     second
                     placement
                     repair only;
                     final
                     utilization
                     64.8%; whole
                     sign-off alone
                     PASS, record
                     written
2026-12-25  aec9263  GDS, released,    +0.052      0.000     +0.066      7 GR       0      1,832,522   T4B code
                     with the two-                                       edges,                        beside the
                     sample mend of                                      free                          data
                     G alone, release                                    tracks
                     2.4's settings;
                     final
                     utilization
                     65.4%, over the
                     tolerance; 22
                     more runs, none
                     within it
2026-12-25  aec9263  GDS,              +0.113      0.000     +0.071      3 GR       0      2,978,975   T4B code
                     derivative, with                                    edges,                        beside the
                     the mend of G                                       free                          data
                     and A, 6 A,                                         tracks
                     release 2.4's
                     settings; final
                     utilization
                     64.8%
==========  =======  ================  ==========  ========  ==========  =========  =====  ==========  ================
