Hand-off read-back
==================

The hand-off views of both revisions were built by ``make handoff`` and ``make REVISION=2
handoff`` on the final layouts of the release build of the first revision (the layouts of
commit ``fb5c560``, top DEF sha256 ``6c40454c``) and of the second revision's sign-off build
(bank at ``fb5c560``, top at ``f40e9fe``, top DEF sha256 ``b16c25c1``), with the hand-off
scripts of commit ``d989bac``. No layout was rebuilt. Both hand-offs passed their view check:
17 views a level, 597 bank and 628 top ports alike in the LEF and the three Liberty views, and
the bank's views equal to those the top was closed with. The pin comparison passed at both
levels (628 top pins, 131 north pins 6.750 um lower, the rest in place).

``make handoff-readback`` then read the top back in a parent netlist that holds only
``tcc_top``, with every port brought out under its own name. The parent was timed in the
router's timer on the top's LEF, its Liberty view and its functional hand-off SDC, one session
at SS and one at FF. Its worst slack of each port group is compared with the top's sign-off run
of the same layout (``build/so/tcc_top-signoff``, checked against the DEF's hash) and with the
flat top timed by sign-off's timer on the same DEF and the hand-off SPEF (column "flat"). Gap is
read-back less sign-off, on the side of the group (inputs or outputs) where it is largest. No
endpoint of the parent was unconstrained at either corner in either revision.

First revision
--------------

======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
corner  group   setup sign-off  setup read-back  setup flat  setup gap  hold sign-off  hold read-back  hold flat  hold gap
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
SS      update  +28.0           +31.4            +30.1       -6.9       +71.4          +68.9           +70.8      +4.6
SS      time    +48.0           +51.4            +49.8       +3.4       +71.6          +66.9           +68.0      -4.7
SS      export  +35.8           +37.3            +35.5       +1.5       +52.8          +54.5           +56.6      +5.9
SS      apb     +4825.5         +4813.6          +4813.8     -11.9      +42.7          +42.3           +42.8      +3.9
SS      scan    +157.5          +149.8           +153.1      -7.7       +70.6          +68.8           +71.1      +2.3
FF      update  +233.4          +237.2           +236.6      +3.8       +24.4          +21.3           +23.0      -3.1
FF      time    +223.1          +226.1           +224.0      +3.0       +49.3          +45.2           +46.5      -4.1
FF      export  +218.5          +220.4           +218.5      -3.6       +30.9          +30.5           +32.9      +4.7
FF      apb     +5278.0         +5272.7          +5272.8     -5.3       +17.2          +17.2           +17.5      +1.7
FF      scan    +361.9          +356.6           +359.5      -5.3       +6.3           +5.5            +7.9       +2.8
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========

Second revision
---------------

======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
corner  group   setup sign-off  setup read-back  setup flat  setup gap  hold sign-off  hold read-back  hold flat  hold gap
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
SS      update  +30.5           +36.1            +36.3       -6.2       +69.4          +66.7           +66.5      +5.0
SS      time    +55.5           +58.9            +58.7       +3.4       +85.2          +88.3           +88.5      +3.1
SS      export  +18.6           +17.5            +17.0       -3.8       +92.1          +91.7           +92.2      +1.9
SS      apb     +4845.6         +4835.0          +4835.2     -10.6      +42.5          +42.2           +42.7      +1.9
SS      scan    +197.9          +192.4           +194.0      -5.5       +73.3          +67.8           +68.4      -5.5
FF      update  +223.0          +228.6           +228.4      +5.6       +36.3          +34.2           +33.6      +2.5
FF      time    +237.3          +237.7           +238.6      +0.4       +56.5          +58.7           +58.5      +2.2
FF      export  +233.2          +234.8           +234.5      -1.9       +38.9          +39.9           +40.3      +1.4
FF      apb     +5287.1         +5282.5          +5282.6     -4.6       +15.6          +15.2           +15.4      +0.7
FF      scan    +385.8          +382.3           +383.2      +3.9       +19.6          +17.5           +18.0      -2.1
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========

Disagreement
------------

The read-back agrees with the flat top on the same parasitics within 3.3 ps in every figure of
both revisions (the largest is the first revision's scan setup at SS), so the views and the resolved SDC carry the port
timing faithfully. Against sign-off the gaps reach 11.9 ps (APB setup at SS) and exceed 5 ps on
six figures of the first revision and five of the second, so ``make handoff-readback`` ends in
FAIL on both. The cause is the extraction: the hand-off SPEF is the flow's own extraction
(``final.spef``), while sign-off extracts the layout again with its own tool. Timing the same
first-revision DEF with sign-off's SS parasitics in the hand-off's SDC session gave every SS
figure of the sign-off column exactly (update +28.0 and +71.4 ps, APB +4,825.5 and +42.7 ps, scan
+157.5 and +70.6 ps). The gaps therefore close only with sign-off's parasitics in the views,
which the hand-off does not use because it is built from the build's own databases.

Two faults of the first attempt were found and fixed before these runs. The router's timer
picks another reference register than sign-off's timer for the port budgets (the SS core_clk
reference differed by 13 ps) and pairs an output delay with the reference's early arrival plus
the common-path credit, where sign-off's timer takes the late arrival. The first SDCs, written in
the router, put the output groups 25 to 63 ps off sign-off. The SDC of each mode and corner is
now written by sign-off's timer from the same constraints, and each delay takes the reference's
late arrival for maxima and its early arrival for minima. The parent must also propagate its
clocks: with ideal clocks the router's timer subtracted the view's clock-tree insertion from the
capture edge and put the update link 260 ps short.

Not checked: the shift mode, whose SDC is handed off but whose ports have no Liberty view of their
own (the views are the functional mode's), and the TT corner. In the scan group at SS the worst
input path ends at a bank's ``scan_in`` pin whose sign-off path starts inside the top, so for
that side the sign-off figure is a lower bound.
