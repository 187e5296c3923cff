Constraints read again after routing
====================================

The flow's final report of release 1.0 read the top's setup at SS as +36.0 ps, and sign-off read +27.7 ps on the same layout (``runs/signoff_release_run.rst``). The port budgets count from the register whose clock arrival is nearest the mean, and ``at_mean_arrival`` chooses that register when the SDC is read. The flow read the SDC once per stage, on estimated wires, and ``write_sdc`` kept the register that it chose. Sign-off reads the SDC after the extracted parasitics, one corner per session. At the top the two choices were 13.1 ps apart at SS::

   flow      -reference_pin u_tenant.entry[41]$_DFF_P_/CLK            507.1 ps at SS
   sign-off  -reference_pin u_tenant.stage_payload[157]$_DFF_P_/CLK   520.2 ps at SS

Two smaller differences came on top. The flow leaves ``scan_en`` and ``scan_mode`` free so that the shift paths get hold repair, which read FF hold 2.9 ps worse than either mode of sign-off. And in a session of the shift mode the clock gates' Liberty passes no clock while ``scan_mode`` holds a gate open, so the partition's gated registers dropped out of the shift figures.

Fix
---

* The repair after routing (``flow/common/eco_repair.tcl``) and the revision's stage (``flow/common/eco_stage.tcl``) read the source SDC again each time they have read the extracted SPEF, so the repair works on the reference that the routed arrivals give. These sessions load both corners, and the register is then the one nearest the mean at both.
* The final report of each level (``flow/common/final_timing.tcl``) reads the SDC again on the extracted wires, and then times each mode and corner in an OpenROAD session of its own (``flow/common/routed_timing.tcl``), from ``6_final.odb`` and ``6_final.spef``. The functional mode holds the scan ports, and the clock gates' Liberty is read from a copy without the enable condition, as sign-off reads it. The ``final:`` lines give the worst of both modes per corner.

Before and after
----------------

The final report was run again (``do-6_report``) on copies of the release run's databases of all four configurations, with no change to the layouts. Sign-off's figures are those of the release run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flow before, setup SS / hold FF (ps)
     - Flow after (ps)
     - Sign-off (ps)
   * - ``pre_sketch``
     - +18.1 / +7.1
     - +18.1 / +7.1
     - +18.1 / +7.1
   * - ``pre_sketch-rev1``
     - +17.8 / +7.1
     - +17.8 / +7.1
     - +17.8 / +7.1
   * - ``wolffish_pre``
     - +36.0 / +6.0
     - +27.7 / +8.9
     - +27.7 / +8.9
   * - ``wolffish_pre-rev1``
     - +37.1 / +6.5
     - +24.5 / +8.8
     - +24.5 / +8.8

The shift mode agrees as well, for example at the partition::

   routed: shift slow setup worst slack 8444.6 ps, total 0.0 ps over 0 endpoints, scan_en to gen_row[0].u_row/p3_counters[56]$_DFF_P_/SE
   sign-off setup_slack_shift_SS_ns=8.444575

and the top's sessions choose sign-off's register::

   routed: func slow port budgets of clk_core from u_tenant.stage_payload[157]$_DFF_P_/CLK
   routed: func slow setup worst slack 27.7 ps, total 0.0 ps over 0 endpoints, scan_in[60] to u_sketch_l3/scan_in[12]

The repair's own figures now start from sign-off's reference. On the release database of the top, the router's worst setup read -8.3 ps at ``scan_out[39]``, against -18.9 ps with the kept register, because a later reference leaves an output more time.

Not run
-------

The figures after the fix are from the final report alone. The layouts that a full run builds with the fixed repair have not been signed off here.
