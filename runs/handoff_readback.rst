Hand-off read-back
==================

The hand-off views of both revisions were built by ``make handoff`` and ``make REVISION=2
handoff`` with the hand-off scripts of commit ``09e0bc4``, on the final layouts of the release
build of the first revision (the layouts of commit ``fb5c560``, bank DEF sha256 ``606ddce6``, top
``6c40454c``) and of the second revision's sign-off build (bank at ``fb5c560``, top at
``f40e9fe``, bank DEF ``8ccb5378``, top ``b16c25c1``). No layout was rebuilt. Each level's SPEF of
every corner is the parasitics of that level's sign-off run of the same layout: the release run
of signoff_third for the first revision and the runs of second_revision for the second
(``build/so/tcc_bank-signoff``, ``build/so/tcc_top-signoff`` and their ``build/rev2`` twins,
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``). The top's timing views and the SDC of both
levels were written on those parasitics. The bank's Liberty views are not written by the
hand-off, since they are the ones that the top was closed and signed off with.

Both hand-offs passed their view check: 17 views a level, 597 bank and 628 top ports alike in
the LEF and the three Liberty views, and the bank's views equal to those the top was closed
with. The pin comparison passed at both levels (628 top pins, 131 north pins 6.750 um lower, the
rest in place), and ``make handoff-views-broken`` failed on its broken views as it must. With 4
make jobs of one thread each a hand-off and its read-back took 3 min 4 s in the first revision
and 2 min 13 s in the second.

``make handoff-readback`` reads the top back in a parent netlist that holds only ``tcc_top``,
with every port brought out under its own name. The parent is timed in the router's timer on the
top's LEF, its Liberty view and its functional hand-off SDC, one session at SS and one at FF.
Its worst slack of each port group is compared with the top's sign-off run of the same layout
(checked against the DEF's hash) and with the flat top timed by sign-off's timer on the same DEF
and the hand-off SPEF (column "flat"). Gap is read-back less sign-off, on the side of the group
(inputs or outputs) where it is largest. The check fails where a gap exceeds 5 ps
(``HANDOFF_TOLERANCE``), where an endpoint of the parent is unconstrained, or where the sign-off
run read another layout.

Sign-off's parasitics
---------------------

Both revisions passed: every gap is within 4.1 ps, no endpoint of the parent is unconstrained,
and the flat column equals the sign-off column in every figure of both revisions.

First revision (layouts of ``fb5c560``):

======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
corner  group   setup sign-off  setup read-back  setup flat  setup gap  hold sign-off  hold read-back  hold flat  hold gap
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
SS      update  +28.0           +29.7            +28.0       -3.8       +71.4          +69.2           +71.4      +2.5
SS      time    +48.0           +49.9            +48.0       +1.9       +71.6          +69.8           +71.6      -1.8
SS      export  +35.8           +38.3            +35.8       -4.1       +52.8          +50.0           +52.8      -2.8
SS      apb     +4825.5         +4825.2          +4825.5     -0.6       +42.7          +42.2           +42.7      -0.5
SS      scan    +157.5          +153.7           +157.5      -3.8       +70.6          +67.4           +70.6      -3.2
FF      update  +233.4          +234.2           +233.4      -3.3       +24.4          +22.8           +24.4      +2.2
FF      time    +223.1          +225.1           +223.1      +2.0       +49.3          +47.6           +49.3      -1.7
FF      export  +218.5          +220.7           +218.5      -3.2       +30.9          +28.1           +30.9      -2.8
FF      apb     +5278.0         +5277.9          +5278.0     -0.4       +17.2          +16.9           +17.2      -0.3
FF      scan    +361.9          +358.5           +361.9      -3.4       +6.3           +3.5            +6.3       -2.8
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========

Second revision (bank at ``fb5c560``, top at ``f40e9fe``):

======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
corner  group   setup sign-off  setup read-back  setup flat  setup gap  hold sign-off  hold read-back  hold flat  hold gap
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
SS      update  +30.5           +30.2            +30.5       -0.8       +69.4          +70.2           +69.4      +0.8
SS      time    +55.5           +55.4            +55.5       -0.1       +85.2          +85.2           +85.2      +0.0
SS      export  +18.6           +19.1            +18.6       -1.4       +92.1          +91.5           +92.1      -0.6
SS      apb     +4845.6         +4845.3          +4845.6     -0.6       +42.5          +42.0           +42.5      -0.5
SS      scan    +197.9          +196.3           +197.9      -1.6       +73.3          +72.6           +73.3      -0.7
FF      update  +223.0          +222.7           +223.0      -0.9       +36.3          +37.3           +36.3      +1.0
FF      time    +237.3          +236.9           +237.3      -0.4       +56.5          +56.6           +56.5      +0.1
FF      export  +233.2          +233.5           +233.2      -0.8       +38.9          +38.5           +38.9      -0.4
FF      apb     +5287.1         +5287.0          +5287.1     -0.2       +15.6          +15.5           +15.6      +0.1
FF      scan    +385.8          +384.9           +385.8      -0.9       +19.6          +19.1           +19.6      -0.5
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========

With the flat figures equal to sign-off's, what is left is the views' own error. In the first
revision the read-back is up to 2.5 ps optimistic on the setup of inputs and up to 4.1 ps
pessimistic on the setup of outputs (export at SS), with hold the other way round, as a view
whose clock reaches the registers 2 to 4 ps late would be. In the second revision it stays within
1.6 ps. This was not looked into further, since it is within the tolerance, but it leaves the
first revision 0.9 ps from it.

``make handoff`` was seen to stop on a missing sign-off run (``HANDOFF_BANK_SIGNOFF`` set to an
empty folder) and on a run of another layout (the second revision's top run against the first
revision's DEF)::

    handoff: FAIL .../so/missing/report.json is missing: the hand-off takes its parasitics from the sign-off run of tcc_bank, so sign it off first (or name its output folder)
    handoff: FAIL the sign-off run in .../rev2/so/tcc_top-signoff read another layout of tcc_top (build/rev2/tcc_top/final.def b16c25c1, this one 6c40454c)

First attempt: the flow's extraction
------------------------------------

The first hand-off, with the scripts of commit ``d989bac``, took every corner's SPEF from the
layout flow's own extraction (``final.spef``), and wrote the top's views and the SDC on it.
The read-back agreed with the flat top on those parasitics within 3.3 ps, but the gaps to sign-off
reached 11.9 ps (APB setup at SS) and exceeded 5 ps on six figures of the first revision and five
of the second, so ``make handoff-readback`` ended in FAIL on both.

First revision:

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

Second revision:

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

Sign-off does not time the flow's parasitics. It extracts the layout again in a session of its
own, with a resistance set on each via layer (17.2 ohm a cut on V1 to V3), and its extraction
splits the capacitance otherwise. On the first revision's top it gives 111.1 pF in all against
the flow's 119.8 pF, 64.1 pF of it coupling against 46.2 pF, and 1.5% more wire resistance. Timing
the first revision's DEF with sign-off's SS parasitics in the hand-off's SDC session gave every SS
figure of the sign-off column exactly (update +28.0 and +71.4 ps, APB +4,825.5 and +42.7 ps, scan
+157.5 and +70.6 ps), which led to the change above.

Two faults of the earliest trial were found and fixed before these runs. The router's timer picks
another reference register than sign-off's timer for the port budgets (the SS core_clk reference
differed by 13 ps) and pairs an output delay with the reference's early arrival plus the
common-path credit, where sign-off's timer takes the late arrival. The first SDCs, written in the
router, put the output groups 25 to 63 ps off sign-off. The SDC of each mode and corner is now
written by sign-off's timer from the same constraints, and each delay takes the reference's late
arrival for maxima and its early arrival for minima. The parent must also propagate its clocks:
with ideal clocks the router's timer subtracted the view's clock-tree insertion from the capture
edge and put the update link 260 ps short.

Signed-off layouts of the first revision
----------------------------------------

``make handoff`` and ``make handoff-readback`` were run again on the first revision's layouts of
commit ``c44a768`` with the sign-off runs of signoff_fourth, on the working build. The views check
passed (597 bank and 628 top ports alike in the LEF and the three Liberty views), and every port
group read back within 1.8 ps of sign-off, with no unconstrained endpoint:

======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
corner  group   setup sign-off  setup read-back  setup flat  setup gap  hold sign-off  hold read-back  hold flat  hold gap
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========
SS      update  +51.3           +50.6            +51.3       -0.7       +115.4         +114.9          +115.4     -0.5
SS      time    +58.6           +57.9            +58.6       -0.7       +105.5         +106.7          +105.5     +1.2
SS      export  +43.8           +44.1            +43.8       -1.0       +70.7          +69.9           +70.7      -0.8
SS      apb     +4791.4         +4791.4          +4791.4     -0.6       +43.8          +43.1           +43.8      -0.7
SS      scan    +150.2          +149.5           +150.2      -0.7       +70.6          +70.3           +70.6      -0.3
FF      update  +250.2          +248.7           +250.2      -1.5       +38.8          +38.2           +38.8      -0.6
FF      time    +237.5          +237.4           +237.5      -0.1       +48.7          +50.5           +48.7      +1.8
FF      export  +218.4          +218.6           +218.4      -0.7       +28.4          +28.0           +28.4      -0.4
FF      apb     +5263.4         +5263.4          +5263.4     -0.4       +13.2          +12.9           +13.2      -0.3
FF      scan    +359.1          +359.3           +359.1      -0.6       +22.0          +21.8           +22.0      -0.2
======  ======  ==============  ===============  ==========  =========  =============  ==============  =========  ========

The second revision's views were not written again from its layouts of commit ``3058a1e`` in
this pass.

Not checked
-----------

The shift mode, whose SDC is handed off but whose ports have no Liberty view of their own (the
views are the functional mode's), and the TT corner were not read back. In the scan group at SS
the worst input path ends at a bank's ``scan_in`` pin whose sign-off path starts inside the top,
so for that side the sign-off figure is a lower bound. The bank's Liberty views, taken unchanged
from the bank's flow, rest on the flow's extraction of the bank, and the bank was not read back
on its own. The second revision's layouts read back here are those of second_revision, not any
later layout of that revision.
