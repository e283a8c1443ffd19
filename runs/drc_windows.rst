DRC beyond the sampled windows
==============================

Sign-off's DRC cuts the die into 800 windows (32 by 25, 9.8 by 9.7 um) and
runs the deck on a sample of 160 of them; ``--seed`` draws another sample.
For release 1.0 the drc check ran alone on A0 and on B0 with three further
seeds, each with its own output folder, on the GDS of build "rep" (commit
ca8a395), whose every layer equals the release build's (``runs/digests.rst``):

    signoff run signoff/nannygai_acq.toml -D build=<rep> --only drc --seed N -j 7 --out <drc>/a0_sN
    signoff run signoff/nannygai_acq_b0.toml -D build=<rep> --only drc --seed N -j 7 --out <drc>/b0_sN

for N = 1, 2 and 3: six runs of 22 to 26 minutes, every one "PASS drc, 3 of
3 items". With the release runs' own sample (the default seed), the windows
covered, counted by ``scripts/drc_windows.py`` (which tells each window file's
grid cell by the box around its vias):

    release-a0-2: drc pass, 0 judged markers, 128370 stock markers, 160 windows, 160 not in the runs above; together 160 of 800
    a0-seed1: drc pass, 0 judged markers, 128161 stock markers, 160 windows, 100 not in the runs above; together 260 of 800
    a0-seed2: drc pass, 0 judged markers, 129567 stock markers, 160 windows, 60 not in the runs above; together 320 of 800
    a0-seed3: drc pass, 0 judged markers, 131224 stock markers, 160 windows, 45 not in the runs above; together 365 of 800
    together: 365 of 800 windows (45.6% of the die)
    inside SRAMs: 137 of 800 windows lie wholly inside one of 14 SRAM macros; 10 of them were covered; 355 of the 663 other windows were covered

    release-b0-1: drc pass, 0 judged markers, 128377 stock markers, 160 windows, 160 not in the runs above; together 160 of 800
    b0-seed1: drc pass, 0 judged markers, 128170 stock markers, 160 windows, 100 not in the runs above; together 260 of 800
    b0-seed2: drc pass, 0 judged markers, 129578 stock markers, 160 windows, 60 not in the runs above; together 320 of 800
    b0-seed3: drc pass, 0 judged markers, 131236 stock markers, 160 windows, 45 not in the runs above; together 365 of 800
    together: 365 of 800 windows (45.6% of the die)
    inside SRAMs: 137 of 800 windows lie wholly inside one of 14 SRAM macros; 10 of them were covered; 355 of the 663 other windows were covered

The default seed and seeds 1 to 3 draw the same windows on A0 and on B0. Each
further seed adds fewer new windows (100, 60, 45), so the draw is not uniform
over the die. Together the runs covered 365 of the 800 windows, or 355 of the
663 that do not lie wholly inside an SRAM (the SRAMs are black boxes, of which
the deck sees only the LEF pins and the wiring above). The remaining 435
windows were not checked by the deck.

No run found a judged marker (drc_violations 0 in each). Every marker lay in
the 14 rules that stock blocks break too, which sign-off reports and does not
judge: V7.M8.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V2.M3.AUX.2, LIG.S.4-5, M1.S.2,
M4.S.5, V6.M7.AUX.2, LIG.LISD.S.7, M5.S.5, V0.S.1, GATE.S.1, M4.S.3 and
M4.S.4. So no marker that the sampled runs had missed came up, and the flow
was not changed.

``scripts/drc_windows.py`` was seen to fail on bad input: on a run folder
without a drc check ("the run has no drc check") and on a folder with one
window file copied under two names ("2 window files fall in 1 grid cells").
