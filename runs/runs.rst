==============================
Boxtel-BIN implementation runs
==============================

1. Runs
=======

Every run that decided something is listed below with the stage it reached.
Slack is at the SS corner (0.63 V, 100 C) with 5% derates, 38 ps setup
uncertainty and ideal clocks until a clock tree exists. Area is the placed
standard-cell and macro area. A dash means the stage did not produce the
figure.

================  =======  ==========  =========  ========  ======  ========  =====  ===============  ==========================
Run               Commit   Stage       WNS (ps)   TNS (ns)  Hold    Overflow  DRC    Area (um2)       Record
================  =======  ==========  =========  ========  ======  ========  =====  ===============  ==========================
slice-place-1     69ff44f  placement   -490.3     -1,464    --      --        --     15,673 (53.4%)   `slice_place_1.rst`_
slice-place-2     3a9ae7d  placement   +6.9       0.0       --      --        --     13,515 (53.0%)   `slice_place_2.rst`_
slice-place-3     e34271d  placement   +8.3       0.0       --      --        --     13,603 (53.0%)   `slice_place_3.rst`_
slice-cts-1       3a9ae7d  global rt.  -137.1     -11,256   -5.2    0         --     57% after tree   `slice_cts_1.rst`_
================  =======  ==========  =========  ========  ======  ========  =====  ===============  ==========================

.. _slice_place_1.rst: slice_place_1.rst
.. _slice_place_2.rst: slice_place_2.rst
.. _slice_place_3.rst: slice_place_3.rst
.. _slice_cts_1.rst: slice_cts_1.rst
