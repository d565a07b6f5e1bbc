# The bench's runs in the stretch hold's sign-off: the release's twelve, with the stretch tests after the droop run
+test=workload
+test=latency
+test=boot
+test=droop +then=stretch
+test=refit_opchange
+test=tlm_resets
+test=axi_core_reset
+test=core_reset_load
+test=domain_resets
+test=energy
+test=collisions
+test=long_windows
