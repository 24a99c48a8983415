The kit's extra rule decks on the top
=====================================

The top's whole sign-off run leaves the kit's extra rule decks out (signoff/tcd_top.toml says why), and
signoff/tcd_top_extra.toml runs them with the main decks, on their own. Decks 0 (181 rules) and 4 (the
latch-up rules LU.c and LU.c1) had not ended in any earlier run of the top: after 4 hours 9 minutes on the
24.96 um layout, and after 114 minutes on the 40.32 um layout (runs/top_signoff.rst).

On the hand-built top of the floorplan of commit dd08258
---------------------------------------------------------

The final databases of the previous work: the tile after its final stage's sizing round, and the top of the
floorplan of commit dd08258 on that tile's views, both built stage by stage from the committed scripts
(runs/top_floorplan.rst). From the checkout's root, with its own folder::

    signoff run signoff/tcd_top_extra.toml --only drc -j 4 --out <build>/signoff/tcd_top_extra

Started at 00:08 on 2026-12-23, beside the release 1.0 build (runs/release_1_0.rst)::

    PASS  drc          3 of 3 items passed, 9144 s
            note: black boxes, not checked inside: tcd_tile (passed in .../signoff/tcd_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL tcd_top_extra (not signed off): 1 passed; not run: ...

The command ran 862 KLayout rules and found no marker. Each deck ended at (UTC, from the dates of its
report): extra deck 2 at 00:22, extra 1 at 00:25, extra 3 and 5 at 00:32, the front-end and well decks at
00:37, the back-end deck at 00:43, extra deck 4 at 01:56 and extra deck 0 at 02:40. Decks 0 and 4 each
ran on one thread, for 2 hours 29 minutes and 1 hour 45 minutes.

The tiles were black boxes in this run, and the note names the tile's own run, whose ``drc`` passed with
every deck, extra decks included. The release 1.0 run of the tile did the same (runs/release_1_0.rst). It was
not recorded whether the earlier runs that did not end also held the tiles as black boxes. This die is also
7% smaller than the 24.96 um layout of the last such run.

This database is not exactly the one that ``make`` builds. The top of the release 1.0 build has the same
floorplan and scripts, and its eco and final stages ran on the tile's views after the antenna repair.

On the release 1.0 top
----------------------

The same command on the release 1.0 build (``build/signoff/tcd_top_extra`` of that clone), started at
02:47 beside the release's sign-off runs and own scripts::

    PASS  drc          3 of 3 items passed, 9682 s
            note: black boxes, not checked inside: tcd_tile (passed in .../signoff/tcd_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL tcd_top_extra (not signed off): 1 passed; not run: ...

862 KLayout rules, no marker, and no shape or cell of the database missing from the GDS. Extra deck 2
ended at 03:01, extra 1 at 03:04, extra 5 at 03:11, extra 3 at 03:12, the well and front-end decks at
03:17 and 03:18, the back-end deck at 03:23, extra deck 4 at 04:46 and extra deck 0 at 05:28 (2 hours 41
minutes). The tile report that the note names is the tile's whole run on the release database, whose
``drc`` passed with every deck. The top of release 1.0 passes the kit's main and extra rule decks; density
is not checked.

On the release 1.2 top
----------------------

The same command with ``-j 4`` on the release 1.2 build, whose top is the eco and later stages of commit
270511b above the tile's final stage of commit 39a2506 (runs/tile_markers.rst), started at 10:46 on
2026-12-25 from a checkout of commit f530a1e, beside the runs of the skew probe (runs/tile_skew.rst)::

    PASS  drc          3 of 3 items passed, 7624 s
            note: black boxes, not checked inside: tcd_tile (passed in .../signoff/tcd_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL tcd_top_extra (not signed off): 1 passed; not run: ...

862 KLayout rules and no marker. Extra deck 1 ended at 11:00, extra 2 at 11:01, extra 5 at 11:09, extra 3
at 11:11, the well and front-end decks at 11:13 and 11:16, the back-end deck at 11:22, extra deck 4 at
11:55 (3,862 s) and extra deck 0 at 12:53 (7,357 s, 2.9 GB at its end). The tile report that the note
names is the tile's whole run on the same final stage, whose ``drc`` passed with every deck. The earlier
run of deck 0 on release 1.2's top, before the tile's marker move, was ended by the out-of-memory killer
while other runs shared the machine (runs/top_capture_reset.rst). The top of release 1.2 passes the kit's
main and extra rule decks; density is not checked.
