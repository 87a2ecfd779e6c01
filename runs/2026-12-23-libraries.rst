Timing libraries of the flow and of sign-off
============================================

After the ECO of run 2026-12-23-capscale the flow read -0.477 ns of setup on
final.odb where sign-off read -0.289 ns on the same database. The two reports
of the worst path (u_fft_addr.cycle[1] to u_bfp.inv_pending[1]) show the same
slews and loads on every stage and the same clock arrivals, but each data
stage is a few picoseconds slower in the flow:

.. code-block:: text

   flow, reports/6_final_timing_max_slow.rpt
     1    0.03    0.38    0.41    5.04 ^ _88641_/Y (sg13g2_xnor2_1)
     2    0.01    0.20    0.33    5.37 v _88642_/X (sg13g2_xor2_1)
                                 10.47   data arrival time
   sign-off, timing/func/slow_1p08V_125C/setup.rpt
     1   26.7125    0.3759    0.3992    4.9285 ^ _88641_/Y (sg13g2_xnor2_1)
     2   12.2294    0.1979    0.3205    5.2490 v _88642_/X (sg13g2_xor2_1)
                                       10.2836   data arrival time

Sign-off's timer reads the standard-cell Liberty that the OpenROAD platform
ships (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The flow read
graded copies of the kit's own Liberty (``libs.ref/sg13g2_stdcell/lib``,
revision 0.1.4), whose delays are higher. The SRAM Liberty files of the two
sources differ only in the read data's max_capacitance unit, which sign-off
mends to the kit's value, so the flow keeps the kit's SRAM files.

The same OpenROAD session (final.odb of run 2026-12-23-capscale, sign-off's
extracted SPEF of each corner, constraints/ofp_func.sdc) was timed with either
standard-cell library:

==============================  ===============  ==================
standard-cell Liberty           slow setup WNS   slow setup TNS
==============================  ===============  ==================
kit, revision 0.1.4 (graded)    -0.48 ns         -1.18 ns
platform, revision 0.1.3        -0.29 ns         -0.44 ns
sign-off (report.json)          -0.289 ns        -0.436 ns
==============================  ===============  ==================

At the fast corner the two libraries give +0.06 and +0.07 ns of hold.

Fix: flow/grade/grade_kit.tcl grades the platform's standard-cell Liberty
(commit 051570b), so that every stage from synthesis on times, repairs and
writes its timing models against the library that sign-off reads. The
repairs of earlier runs aimed about 0.2 ns below sign-off's figure on the
deepest paths, which cost buffers and runtime for no gain at sign-off.
