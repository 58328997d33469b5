Run table
=========

Each row is a run that decided something; its record has the same number.
Placement figures are at SS with OCV and ideal clocks. Hold, overflow and DRC
are not measured before routing.

.. table:: Runs

   ===  ========  ===================  ===========  ==========  ==========  ===============  ========  =====  ===========  ==========
   run  level     stage                commit       WNS (ps)    TNS (ps)    hold             overflow  DRC    area (um2)   cells
   ===  ========  ===================  ===========  ==========  ==========  ===============  ========  =====  ===========  ==========
   00   both      synthesis, S = 4-6   f57213e      -           -           -                -         -      4,216        27,763
                                                                                                              3,821        11,561
   01   bcr_lane  detailed placement   (S = 6)      -48.5       -1,493.3    -                -         -      6,668        38,748
   02   bcr_top   detailed placement   (S = 6)      -59.9       -452        -                -         -      -            13,418
   03   bcr_lane  detailed placement   f57213e      -19.2       -100.3      -                -         -      4,930        29,506
   04   bcr_top   detailed placement   f57213e      -62.8       -340.2      -                -         -      2,572        17,559
   05   bcr_lane  detailed placement   d6de276      -19.2       -100.3      -                -         -      4,930        29,506
   05   bcr_top   detailed placement   d6de276      -14.9       -67.5       -                -         -      2,564        17,448
   06   bcr_lane  routed, extracted    4423c36      +31.7       0           +6.2             0         0      5,128        31,443
   07   bcr_top   routed, extracted    4423c36      +51.2       0           +10.1 soft (8)             0      2,730        18,533
   08   bcr_lane  sign-off (PASS)      494a505      +37.4       0           +7.9             -         0      5,081        -
   09   bcr_top   sign-off (FAIL)      35699a1+     +87.7       0           +0.4             -         0      2,478        11,773
   10   bcr_lane  routed, extracted    b796f18      +26.4       0           +6.4             0         0      -            -
   10   bcr_top   routed, extracted    b796f18      +20.8       0           +7.0             0         0      -            -
   11   bcr_lane  sign-off (PASS)      be6081a      +29.8       0           +0.3             0         0      5,127        27,347
   11   bcr_top   sign-off (PASS)      be6081a      +57.4       0           +13.3            0         0      2,466        11,349
   13   bcr_lane  sign-off (PASS)      63823d5      +29.8       0           +0.3             0         0      5,127        27,347
   13   bcr_top   sign-off (PASS)      63823d5      +57.4       0           +13.3            0         0      2,466        11,349
   13   1.1 top   ECO sign-off (PASS)  63823d5      +55.4       0           +14.5            0         0      2,485        11,538
   15   bcr_lane  sign-off (PASS)      bd00e41      +29.8       0           +0.3             0         0      5,127        27,347
   15   bcr_top   sign-off (PASS)      bd00e41      +57.4       0           +13.3            0         0      2,466        11,349
   15   1.1 top   ECO sign-off (PASS)  bd00e41      +55.4       0           +14.5            0         0      2,485        11,538
   15   1.2 lane  spares, sign-off     bd00e41      +29.8       0           +0.1             0         0      5,218        27,347
                  (PASS)
   15   1.2 top   spares, sign-off     bd00e41      +55.4       0           +14.5            0         0      2,689        11,538
                  (PASS)
   16   1.3 top   metal-only, sign-    a42ad44      +55.5       0           +14.5            0         0      2,689        11,545
                  off (PASS)
   18   1.0-1.3   sign-off of all six  1f3e2ba      as run 16   0           as run 16        0         0      as run 16    as run 16
                  (PASS), derived
   19   2.0 lane  sign-off (PASS)      370914d      +26.8       0           +1.0             0         0      5,262        28,431
   19   2.0 top   sign-off (not        370914d      +22.2       0           -0.3             0         -      -            11,390
                  signed off)
   20   2.0 lane  sign-off (PASS)      0fa39ea      +25.0       0           +9.6             0         0      5,355        28,431
   20   2.0 top   sign-off (PASS)      0fa39ea      +77.7       0           +18.7            0         0      2,798        11,336
   21   2.0 lane  release run (PASS)   7cb70f8      +25.0       0           +9.6             0         0      5,355        28,431
   21   2.0 top   release run (PASS)   7cb70f8      +77.7       0           +18.7            0         0      2,798        11,336
   21   1.0-1.3   sign-off of all six  7cb70f8      as run 16   0           as run 16        0         0      as run 16    as run 16
                  (PASS), derived
   22   2.0 lane  sign-off (OPEN),     96c83f8      +18.3       0           +9.7             0         0      5,328        28,101
                  repaired RTL
   22   2.0 top   sign-off (OPEN),     96c83f8      +31.2       0           +17.8            0         0      2,984        12,248
                  repaired RTL
   23   2.0 lane  sign-off (PASS)      c1d563b      +15.0       0           +9.4             0         0      5,335        28,136
   23   2.0 top   sign-off (PASS)      c1d563b      +35.8       0           +14.7            0         0      2,880        12,242
   24   2.0 top   release run (PASS)   683b2b4      +35.8       0           +14.7            0         0      2,880        12,242
   25   2.0 lane  sign-off (PASS)      021471e      +15.0       0           +9.4             0         0      5,335        28,136
   25   2.0 top   sign-off (PASS)      021471e      +35.8       0           +14.7            0         0      2,880        12,242
   ===  ========  ===================  ===========  ==========  ==========  ===============  ========  =====  ===========  ==========

From run 06 on, WNS is the setup slack at SS and hold the hold slack at FF,
after routing and extraction (flow runs) or at sign-off (runs 08, 09 and
11). Runs 12 and 14, the soak and the longer benches at the releases, and
run 17, release 1.3's power by kind, unit and window, have no layout
figures. Run 18 signed off releases 1.0 to 1.3 from their sources derived
from the main line, each record within its 2% of run 16. Run 19's top
figures are its flat setup at SS (own check) and the sign-off's hold at
FF; its whole run was stopped before DRC. Run 21 rebuilt release 2.0 and releases 1.0
to 1.3 from a clean clone of the release commit, with run 20's figures,
and ran the release runs, the power windows and the hand-off. Run 23's
partition row includes its ``--release`` run (PASS). Run 24 ran the top's
``--release`` run, the hand-off, the power windows and tables on run 23's
build, after the clone moved to 683b2b4 with no stage rebuilt. Run 25 repeated the whole ``make signoff`` of 021471e from a clean clone,
without a stop, and gave equal layouts and figures. Run 13 rebuilt release 1.0 from a clean clone, with the
same figures as run 11, and made the ECO of release 1.1 (``1.1 top``),
whose cells are the patched netlist's synthesis count; its overflow is that
of the incremental global route. Run 15 rebuilt releases 1.0 and 1.1 from a
clean clone, with the same figures as run 13, and inserted release 1.2's
spare cells into both levels (``1.2 lane``, ``1.2 top``); their areas
count the spares, and their cells are the synthesis counts of the start.
Run 16 rebuilt releases 1.0 to 1.2 from a clean clone, with the same
figures as run 15, and wired release 1.3's change from five spares of the
1.2 top (``1.3 top``); its cells are the synthesis count of the patched
sources, and its overflow is that of the incremental route of the 20
changed nets.
The top's soft overflow is eight global-route edges one track over the
reserve, which the detailed router cleared. Run 00 has two rows of figures: the partition above, the top (without its
partitions) below. Areas are the cells' own, with scan flops and taps where
the run had them.
