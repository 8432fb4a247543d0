Runs
====

``runs.csv`` is the table of every run that decided something, at both
levels: the stage it reached, setup slack per clock at the slow corner
(ideal clocks until the trees are built), hold slack at the fast corner
where it was reported, global-route overflow, the DRC count once routing
exists (empty before), the placed cells and their area, utilization and
the SLVT share. Each row names its record, which gives the tool's own lines,
the diagnosis and the change that followed.

``signoff.csv`` holds the figures of the sign-off runs that were recorded
(``signoff run --record``), one row a figure and level.

The layout pictures are ``txbf_beam_place.png`` and ``top_place.png``, each
from the last placement of its level, ``txbf_beam_route.png`` and
``top_route.png`` from the last routed database of each level, and
``txbf_beam_lanes3_place.png`` from the three-lane trial.

``txbf_beam/`` holds the reports of ``make reports FLAT_LEVEL=beam`` on the
partition's sign-off run 12 (ECO) alone. The reports at this level
(``flat_timing.txt``, ``crossing_skew.txt``, ``clock_budget.txt``,
``slvt_util.txt``, ``layout_review.txt`` and ``hold_classes.txt``), the
two route pictures and ``signoff.csv`` come from the release run of release
1.2 (``make signoff`` from a clean checkout of commit dfcca29, record
``release_1_2.rst``), which rebuilt partition run 21 and built its top on
it, and so does ``pin_spread.txt``. ``top_drop_vdd.png`` is the static VDD drop map of that run's top
sign-off (``make drop-map``, worst drop red at 4%), and
``top_6_drop_vdd.png`` the same map of run top 6. ``unit_size.txt`` is the
unit-size report on the synthesized netlists.

``release_1_3_try/`` holds the reports and pictures of the third try of
release 1.3 (``make signoff`` from a clean checkout of commit c9c0d60,
record ``release_1_3_try.rst``), which signed off at both levels but
failed flat timing and R5, and so is not a release.

``release_1_3_try4/`` holds the reports and pictures of the
fourth try (``make signoff`` from a clean checkout of commit 546e6c6,
stopped in the top's detail stage and resumed on the same build at
00eb119, record ``release_1_3_try4.rst``), which signed off at both levels
but failed flat timing and R5, and so is not a release.
