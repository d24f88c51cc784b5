Run 021: a setup guard in the B0 ECO
====================================

The B0 ECO of release 1.0 read its own result at -5.3 ps of setup at SS, where
sign-off read +2.8 ps (run 018), and nothing in it held setup. An A0 with less
room would have given a B0 that fails. The comment on the ECO's last reading
said that the router's extraction leaves out the via resistance, while the
specification says it counts it. We took the release A0 (``build/flow`` of
the run-017 build, whose final DEF equals run 018's) into our own build folder
and ran both extractions on it, at 4 threads.

Cause
-----

The via resistance is set once, in ``flow/common.tcl``: each cut layer gets
the kit's via resistance in the database (17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7, 6.3 on V8). The router's extraction reads it from there.
We timed the release A0 in the router's timer with A0's constraints, first on
the router's extraction, then with every cut layer's resistance at zero, and
then on the SPEF of ``flow/extract.tcl``:

=======================================  ===========  ===========  =============
extraction of the release A0             resistance   capacitance  setup at SS
=======================================  ===========  ===========  =============
router, cut resistance in the database   39.6 Mohm    169.7 pF     -4.07 ps
router, cut resistance at zero           20.3 Mohm    169.7 pF     +1.55 ps
``flow/extract.tcl`` (OpenROAD)          40.3 Mohm    153.5 pF     +3.83 ps
sign-off (run 018)                                                 +3.99 ps
=======================================  ===========  ===========  =============

Resistance and capacitance are the sums over the 109,887 nets of each SPEF.
The router's extraction counts the via resistance, and its reading through the
SPEF that it writes is the same as the one it hands the timer. The
specification is right and the comment was wrong. The gap to sign-off is the
router's 10.6% more capacitance, as run 009 found on the run-008 layout, and
it puts the worst ends about 8 ps below sign-off. ``flow/extract.tcl`` reads
0.17 ps below sign-off on A0 and on B0 (+2.59 against +2.76 ps).

B0's setup loss comes from one cell. To meet 90 ps on its output the ECO
enlarged ``_128228_`` from ``INVxp33`` to ``INVx1``. Its input hangs on
``_072937_``, which ``_128227_`` (``OA331x2``, already the largest) drives on
the S1 loop path from ``p2_lf[0]`` to ``p3_end_state[103]``. The net went from
2.89 to 3.23 fF, and the worst ends (``p3_end_state[103]``,
``digit_buffer[78]``, ``p3_end_state[104]``) each lost about 1.2 ps.

Fix
---

Commits 7a95ca2, 01479c4 and 10d6433. Every round of the ECO ends with the routed
layout written to DEF, extracted by ``flow/extract.tcl`` and read back for
both corners. Before the next repair the ECO finds the setup ends at SS under
``B0_SETUP_MARGIN_PS`` (0 by default). Each cell that it resized on a net of
such a path takes A0's cell back and is held, so that the transition repair
buffers the net instead. Ends still under the margin after the repair are
resized, with no buffer added and no change to the clock tree. The ECO stops
with a ``MISS`` line and writes no B0 where A0 already misses the margin, or
where the last extraction reads setup under it, hold under zero or a pin over
the transition limit. The transition count now includes the test enable trees,
which the timer gives no slew under case analysis (43 violations on A0 with
case analysis, 761 with both enables free, the transition check's count).

Results
-------

``make b0`` at commit 01479c4 on the release A0 (``-o`` for the copied A0
files), then ``signoff run signoff/gallery_hdp_b0.toml --only
slack,electrical,frozen --out build/signoff/b0_guard -j 3`` (12.6 minutes)::

  PASS  frozen       5 of 5 items passed, 232 s
  PASS  electrical   13 of 13 items passed, 746 s
  PASS  slack        36 of 36 items passed, 750 s
  figures: period_ns=0.909 setup_slack_ns=0.002759 hold_slack_ns=0.004137

Sign-off ran on the layout of commit 7a95ca2. The layout of 01479c4 is the
same DEF byte for byte, since that commit only adds a figure.

=================================  ======================  ======================
figure                             release ECO (run 018)   with the guard
=================================  ======================  ======================
extraction of later rounds         router's                ``flow/extract.tcl``
rounds                             4                       3
added, resized, moved              130, 182, 37            117, 158, 34
touched                            349 (0.33%)             309 (0.29%)
nets routed again (ECO)            491                     413
the ECO's setup reading of B0      -5.30 ps                +2.59 ps
the ECO's hold reading, FF, 10 ps  +5.80 ps                +4.13 ps
sign-off setup at SS               +2.759 ps               +2.759 ps
sign-off hold at FF, 10 ps         +4.138 ps               +4.137 ps
worst data slew at sign-off, SS    76.3 ps                 76.3 ps
ECO run time                       56 s                    165 to 187 s
=================================  ======================  ======================

The first column is the unchanged script run again on the copy, which gave
run 018's B0 DEF byte for byte. At the default margin the guard found nothing
to do. The rounds after the first read fewer pins over the transition target
on the lighter extraction, hence the 40 fewer instances. The detailed route of
each round ended with no violation, and ``make b0-equivalence`` proved the new
B0 equal to A0 register by register. Sign-off's frozen check counts 392 nets
routed again.

We then ran the ECO with other margins and inputs, each into a folder of its
own:

=============================  ======  ============================================
input                          margin  result
=============================  ======  ============================================
release A0                     3 ps    one cell resized for setup in round 1;
                                       B0 +3.23 ps, ``_128228_`` ended as
                                       ``INVxp67``
release A0                     3.82    round 2 took ``_128228_`` back to
                                       ``INVxp33`` and buffered its net; B0
                                       +3.84 ps against A0's +3.83 ps, 309
                                       touched (118, 157, 34)
A0, SPEF capacitance x 0.6     5 ps    A0 read +28.98 ps; the rounds, on true
                                       extraction, left B0 at +3.77 ps after one
                                       cell taken back; MISS, no B0 written,
                                       231 s
``make b0-setup-guard-fails``  50 ps   MISS before any change, no B0 written, 9 s
=============================  ======  ============================================

The 3 ps run is of commit 10d6433, the others of 01479c4, which differs only
where the setup sizing meets a buffer that the ECO added.

The two stops, as the ECO's log gives them::

  MISS B0 setup: A0 reads 3.83 ps at SS, under the 50.00 ps that B0 must keep
  MISS B0 setup: B0 reads 3.77 ps at SS, under the 5.00 ps that it must keep (A0 28.98 ps)

Reasons of two flow settings
----------------------------

``hold_margin`` (3 ps) was said to keep hold met under B0's 5 ps more
uncertainty, which 3 ps can't do, and B0's ECO repairs hold itself (73 ends in
run 012, none in run 018). The runs support another reason: the router's
extraction reads hold at FF above sign-off (+6.3 against +6.2 ps in run 009,
+4.9 against +4.3 in run 015, +10.8 against +9.1 in run 017), and a 10 ps
margin gave 26,588 hold buffers at the tree against 9,608 with 3 ps (run 007).
The value stays.

The routed repair's slew margin of 25% had lost its reason: the first one
given, via resistance missing from the extraction, was wrong (run 009). A
quarter under 120 ps is B0's 90 ps. We ran the routed stage again from the
release global route at 4 threads with three margins:

==============  ===========================  ===================  =============
slew margin     routed layout                A0 data pins over    B0 touched
                                             90 ps at SS (worst)
==============  ===========================  ===================  =============
25% (release)   run 018's, byte for byte     761 (108.5 ps)       309
8%              the same as 25%              761                  309
0               another                      1,257 (116.7 ps)     337
==============  ===========================  ===================  =============

The router takes only 8% of the quarter on this layout and says so. Its
repair then found 66 nets over the limit, against 51 without a margin. The
margin it takes left B0 40% fewer pins over 90 ps and 28 fewer instances to
touch. The layout without a margin read +2.58 ps of setup at SS on A0 and
+1.39 ps on B0 (against +3.83 and +2.59 ps), on ``flow/extract.tcl``. The
value stays, with this reason. A larger share would need the router's consent,
and was not tried.

What was not checked
--------------------

* Only the slack, electrical and frozen groups of sign-off ran on the new B0.
  GDS, DRC, LVS, power, IR drop, goals and the rest were not run, nor was the
  hand-off of B0.
* On the release layout the guard acted only at margins above the default.
  Its take-back was seen on one cell. Buffers that the ECO added on a failing
  path are not taken back, only resized by the sizing step.
* The guard times setup at SS in functional mode. TT is not read, and shift
  mode setup (+6.5 ns) is not guarded.
* The ECO now takes about three minutes, most of it in two extractions, and
  needs OpenROAD at run time.
* The margin study of the routed repair is on one layout. With 0 the final
  stage, the extraction, the transition check and the ECO ran, but sign-off did
  not.
* Figures through the SRAMs rest on their typical-only views and are
  estimates.
