==============================================
Uncounted DRC markers of top sign-off run 6
==============================================

1. What was read and run
========================

The DRC folder of the top's whole sign-off run 6 (runs/signoff_top_6.rst)
was copied before a later run could empty it: the 583 window clips
(``window*.gds``), the deck's report on each (``window*.lyrdb``) and the
command's list of counted markers (``violations.txt``). That run judged
the GDS of top routing run 13.

``scripts/drc_window_tally.py`` places each clip on the command's grid of
47 x 62 windows (9.972 x 9.999 um) and counts each marker of the deck as
lying in the window or in the clip's margin around it. The command does
not write the windows' boxes, so the script takes a clip's window from the
centre of its V1 cuts. ``scripts/drc_probe.py`` then ran the flow's deck on
the routed top GDS of routing run 13 itself.

2. Rules and places
===================

Neither M5.W.5 nor M6.W.5 is among the rules that stock blocks break (the
sign-off command's own list, which its help on decks names), and
``violations.txt`` holds no marker of either. The drc check of the run's
report.json reads::

   deck   pass   ran 258 rules; markers in build/signoff/alcyone_top/drc/violations.txt
   note   the deck ran on 583 of the die's 2914 windows; --seed draws others
   note   794835 markers lie in 19 rules that stock blocks break too, and are not judged

The window reports hold markers of twelve rules that are neither counted
nor stock rules. The tally puts every one of them in a clip's margin, as
the table below shows. For comparison, its window counts of the stock
rules agree with the command's counts within 2%, and exactly in eight of
the 19 rules (GATE.S.1 99 of 99, M4.S.3 522 of 522, M4.S.4 212 of 212).

================  ==========  ==========  ==========
Rule              In windows  In margins  Counted
================  ==========  ==========  ==========
GCUT.AUX.1        0           1,186       0
M4.W.5            0           536         0
V4.M4.EN.1        0           66          0
M2.A.1            0           41          0
M5.W.5            0           18          0
M3.A.1            0           14          0
V1.M2.EN.2        0           10          0
M6.W.5            0           8           0
V0.AUX.1-2        0           7           0
M2.S.2            0           4           0
M2.S.6            0           4           0
M3.W.1            0           2           0
================  ==========  ==========  ==========

The two markers named in the open items lie as follows.

- M6.W.5 at (248.67, 266.45) is in clip 130, whose window (column 25,
  row 26) starts at x = 249.290. The marker lies about 0.6 um west of it. The
  window that holds the place (column 24, row 26, clip 87) was judged as
  well, and its report has no M6.W.5 marker.
- M5.W.5 at (218.03, 99.37) is in clip 184, whose window (column 21, row
  10) starts at y = 99.987. The marker lies about 0.6 um south of it. The window
  that holds the place (column 21, row 9) was not in the sample.

M6.W.5 has three more places (at x = 248.67 in clips 150 and 176, and in
clip 565) and M5.W.5 seven more, each at the edge of its clip.

3. Cause
========

Each marker is a small patch of the router beside a via, which the clip
holds while the wire and via pad that it joins lie outside the clip. The
deck's lines in clip 130 are::

   'M6.W.5'  edge: (248.667,266.432;248.667,266.464)
   'M6.W.5'  edge: (248.698,266.464;248.698,266.432)

In the clip the M6 patch (248.667 to 248.698 by 266.432 to 266.464) stands
alone, 31 nm wide. In the routed GDS it overlaps a wire piece (248.636 to
248.672) and the M6 pad of a VIA67 (248.629 to 248.683), so the merged
shape is 69 nm wide. At (218.03, 99.37) the M5 patch is 13 nm tall in the
clip (99.359 to 99.372). In the GDS the wire below it ends at 99.356 and
the pad of a VIA56 (99.317 to 99.371) joins the two into one shape
684 nm tall.

4. Probes on the routed GDS
===========================

The deck was run with ``scripts/drc_probe.py`` on the GDS of top routing
run 13, on that of top routing run 14, which was built after run 6, and,
as a bad input, on the two clips. Box probes drop markers within 0.6 um
of a box's edge. The results are below.

=======  ======================================  ===============  ======================
GDS      Probe                                   Rules            Markers
=======  ======================================  ===============  ======================
Run 13   Boxes of 6 x 6 um around both places    M6.W.5, M5.W.5   0, 0
Run 13   M6 (60/0) alone over the whole die      M6.W.5, M5.W.5   0, 0; none in any rule
Run 13   M5 (50/0) alone over the whole die      M6.W.5, M5.W.5   0, 0; M5.S.5 10,136
Run 13   537 boxes around every marker place     the twelve       0 in each
Run 14   M6 (60/0) alone over the whole die      M6.W.5           0; none in any rule
Run 14   M5 (50/0) alone over the whole die      M5.W.5           0; M5.S.5 15,024
Clip     Clip 130 on M6 alone                    M6.W.5           2 (FAIL)
Clip     Clip 184 on M5 alone                    M5.W.5           2 (FAIL)
=======  ======================================  ===============  ======================

The boxes of the fourth row are squares of 3 um around each marker of the
twelve rules, merged where they overlap (8,664 um2 in all), and were run
in three groups. The clips fail as they did in the sign-off run, while
neither routed layout has a marker of M5.W.5 or M6.W.5 anywhere on the
die, and the routed GDS of run 13 has none of the twelve rules at their
places. M5.S.5 is a stock rule, as are the other rules with markers in the
boxes, but for ACTIVE.LUP.1. That rule has four markers in the probe of
the first row and four in one group of the fourth, each covering a whole
box. It asks for a tap within 30 um of every device, which a small box
cuts away, and no sign-off window reported it. No router setting or grid
change was made, and the top was not rerouted.

5. Not checked
==============

The deck was not run over the whole die on any layer but M5 and M6, so
the other ten rules were probed only at the places where the clips had
markers. The DRC of the sign-off command still judges a sample of
windows. Two of the three groups of boxes were killed once when the
machine ran out of memory, and were run again to the end.
