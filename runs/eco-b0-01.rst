eco-b0-01: the B0 round on the routed A0 levels
===============================================

The round (``make eco-b0``) read the A0 databases of route-03 and timed each
level at 1.111 ns in the functional mode on the A0 extraction. Every endpoint
met the round's margins of 10 ps setup and 10 ps hold, so the round repaired
nothing, and the B0 databases equal the A0 databases.

============ =============== =============== ========= ========= =========
level        setup (ps)      hold (ps)       added     resized   moved
============ =============== =============== ========= ========= =========
slice        +140.5          +12.1           0         0         0
top          +93.2           +10.6           0         0         0
============ =============== =============== ========= ========= =========

``make check-eco`` counted 0 of 30,319 slice cells and 0 of 50,206 top cells
touched, with pins and outline unchanged, and SLVT at 0% at both levels.
``make equiv-b0`` proved each B0 netlist equal to its A0 netlist register by
register, and ``make equiv-b0-bad`` saw the proof fail on a netlist with one
AND gate turned into an OR.

Margins that were tried and not kept
------------------------------------

A round with a 15 ps hold margin, to leave more room for the difference
between the flow's extraction and the sign-off's, was run into a scratch
folder and not kept:

============ ================ ================ ============== ============
level        hold before (ps) hold after (ps)  cells added    share
============ ================ ================ ============== ============
slice        +12.1            +15.2            1,227          4.05%
top          +10.6            +15.6            5,051          10.06%
============ ================ ================ ============== ============

Hold endpoints crowd just above the A0 repair's margin of 10 ps (285 of the
slice's and 290 of the top's endpoints lie below 15 ps), so a wider margin
costs more cells than the 3% that an ECO may touch.

An earlier trial on the layout before route-03 repaired hold at the top,
whose worst hold was then 7.9 ps, with 233 buffers (0.47%) to 13.3 ps; that
layout was replaced by route-03.
