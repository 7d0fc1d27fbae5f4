run,stage,setup_slack_ps,tns_ps,hold_slack_ps,overflow,drc,cell_area_um2,record
synth-first,synthesis,-253.6,-5673.8,,,,5399.8,synth-first.rst
cts-leaf-macros,cts,92.1,0,3.2,,,6502.5,cts-macro-clocks.rst
cts-root-macros,cts,92.2,0,1.2,,,6280.7,cts-macro-clocks.rst
cts-gate-macros,cts,78.9,0,-0.1,,,6241.3,cts-macro-clocks.rst
route-first,route,101.3,0,-2.5,0,268,,route-macro-pins.rst
route-pin-strips,route,62.6,0,5.3,0,0,,route-macro-pins.rst
signoff-first,signoff,71.0,0,5.9,0,0,6309.5,signoff-first.rst
signoff-ports-hold,signoff,76.1,0,8.2,0,0,6350.4,signoff-ports-hold.rst
signoff-final-flow,signoff,76.1,0,8.3,0,0,6361.5,signoff-ports-hold.rst
signoff-clean-checkout,signoff,76.1,0,8.3,0,0,6361.5,signoff-clean-checkout.rst
signoff-pass,signoff,70.0,0,8.3,0,0,6366.2,signoff-pass.rst
signoff-subnormal-c,signoff,75.3,0,7.7,0,0,6383.3,signoff-subnormal-c.rst
release-1.0,release,75.3,0,7.7,0,0,6383.3,release-1.0.rst
