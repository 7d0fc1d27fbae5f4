run,stage,setup_slack_ps,tns_ps,hold_slack_ps,overflow,drc,cell_area_um2,logic_power_mw,record
synth-first,synthesis,-253.6,-5673.8,,,,5399.8,,synth-first.rst
cts-leaf-macros,cts,92.1,0,3.2,,,6502.5,,cts-macro-clocks.rst
cts-root-macros,cts,92.2,0,1.2,,,6280.7,,cts-macro-clocks.rst
cts-gate-macros,cts,78.9,0,-0.1,,,6241.3,,cts-macro-clocks.rst
route-first,route,101.3,0,-2.5,0,268,,,route-macro-pins.rst
route-pin-strips,route,62.6,0,5.3,0,0,,,route-macro-pins.rst
signoff-first,signoff,71.0,0,5.9,0,0,6309.5,,signoff-first.rst
signoff-ports-hold,signoff,76.1,0,8.2,0,0,6350.4,,signoff-ports-hold.rst
signoff-final-flow,signoff,76.1,0,8.3,0,0,6361.5,,signoff-ports-hold.rst
signoff-clean-checkout,signoff,76.1,0,8.3,0,0,6361.5,,signoff-clean-checkout.rst
signoff-pass,signoff,70.0,0,8.3,0,0,6366.2,,signoff-pass.rst
signoff-subnormal-c,signoff,75.3,0,7.7,0,0,6383.3,20.54,signoff-subnormal-c.rst
release-1.0,release,75.3,0,7.7,0,0,6383.3,20.54,release-1.0.rst
power-1.0,power,,,,,,,20.54,power-recovery.rst
m1-loop-margin,power,85.8,0,9.2,,,,20.47,power-recovery.rst
m2-rvt,power,36.3,0,7.4,,,,19.19,power-recovery.rst
m3-tree-aim,power,72.3,0,8.3,,,,20.04,power-recovery.rst
m4-rvt-lvt-tree,power,78.0,0,9.3,,,,19.73,power-recovery.rst
m5-power-test,power,62.0,0,7.7,,,,19.34,power-recovery.rst
m6-rvt-slvt-tree,power,70.5,0,9.1,,,,19.22,power-recovery.rst
m9-margin-30,power,59.2,0,10.2,,,,18.92,power-recovery.rst
m10-synthesis-power,power,86.2,0,10.3,,,,18.45,power-recovery.rst
m11-margin-15,power,65.7,0,10.2,,,,18.43,power-recovery.rst
m12-frozen-outline,power,60.2,0,10.9,,,,18.32,power-recovery.rst
m14-tree-bound-18,power,68.1,0,11.2,,,,18.92,power-recovery.rst
power-1.1,power,56.5,0,11.7,,,,18.78,power-recovery.rst
release-1.1,release,56.5,0,11.7,0,0,6427.2,18.78,release-1.1.rst
spares-s1,signoff partial,78.2,0,11.1,,,6441.7,18.65,release-1.2.rst
eco-drill-1,eco signoff,78.2,0,11.1,,0,6441.7,18.65,eco-drill.rst
eco-drill,eco signoff,78.2,0,11.1,,0,6441.7,18.65,eco-drill.rst
release-1.2,release,78.2,0,11.1,0,0,6441.7,18.65,release-1.2.rst
drc-draws-1.2,drc seeds 2 to 17,,,,,0,,,release-1.2.rst
eco-drill-drc,drc seeds 2 to 11,,,,,0,,,eco-drill.rst
supply-markers-1.2,router check of the 1.2 layout,,,,,68,,,supply-markers.rst
release-1.3,release,78.2,0,11.3,0,0,6441.7,18.64,release-1.3.rst
eco-scan-drill,eco stage,,,,,0,,,release-1.3.rst
drc-draws-1.3,drc seeds 2 to 19,,,,,0,,,release-1.3.rst
grade-trial,global route,43.0,0,10.1,0,,,,grade-closure.rst
grade-kept,placement,20.1,0,,,,,,grade-closure.rst
grade-carry-save,signoff partial,49.2,0,11.1,,,,23.10,grade-closure.rst
grade-candidate,signoff partial,61.7,0,10.4,0,,6604.5,22.36,grade-closure.rst
release-norepair,placement without repair,-4.6,-6.9,,,,,,grade-closure.rst
drc-draws-2.0,drc seeds 2 to 15 and 28 to 39,,,,,0,,,release-2.0.rst
drc-draws-2.0-more,drc seeds 16 to 27 and 40 to 46,,,,,0,,,release-2.0.rst
release-2.0,release,58.3,0,10.5,0,0,6645.6,22.38,release-2.0.rst
ci-serial,ci,,,,,,,,ci-time.rst
ci-function-10,ci,,,,,,,,ci-time.rst
ci-parallel-8,ci,,,,,,,,ci-time.rst
ci-parallel-10,ci,,,,,,,,ci-time.rst
ci-head,ci,,,,,,,,ci-time.rst
compact-content,placement of 2.0 in 2.0's floorplan,,,,,,6490.7,,compact-trial.rst
compact-shakedown,global route,42.8,0,10.1,0,,6587.7,,compact-trial.rst
compact-trial-1,global route,58.2,0,10.8,0,,,,compact-trial.rst
compact-trial-2,global route,39.5,0,10.7,0,,,,compact-trial.rst
compact-trial-3,global route,44.3,0,10.6,0,,,,compact-trial.rst
compact-dev-1,signoff partial,51.6,0,12.7,0,0,6628.9,21.62,compact-trial.rst
compact-port-buffers,finish,47.7,0,11.5,0,0,,,release-3.0.rst
compact-tree-30,finish,61.6,0,10.7,0,0,,,release-3.0.rst
ci-compact,ci,,,,,,,,ci-time.rst
release-3.0,release,64.5,0,10.5,0,0,6614.6,21.71,release-3.0.rst
eco-drill-3.0,eco signoff,64.5,0,10.5,,0,,,release-3.0.rst
drc-draws-3.0,drc seeds 2 to 12,,,,,0,,,release-3.0.rst
ci-compact-stamps,ci,,,,,,,,ci-time.rst
