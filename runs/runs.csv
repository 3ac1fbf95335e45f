run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-d32,2026-12-20,4ce708b,synthesis,+0.45,0.00,,,,315898,24409,trial placement slack; runs/synthesis.rst
synth-d48,2026-12-20,4ce708b,synthesis,-0.97,-4.85,,,,378943,28599,trial placement slack; runs/synthesis.rst
synth-d56,2026-12-20,4ce708b,synthesis,-1.73,-8.16,,,,409496,30059,chosen depth; runs/synthesis.rst
place-d48-0.55-60,2026-12-20,ea017a7,global route,+1.017,0.00,,907,,,,density 0.55; runs/first_placement.rst
place-d48-0.30-60,2026-12-20,ea017a7,global route,+1.274,0.00,,555,,599022,50888,overflow in edges; gap 3-4 holds 471; runs/first_placement.rst
place-d48-0.30-80,2026-12-20,ea017a7,global route,+0.928,0.00,,37,,,,80 um gaps trial; runs/first_placement.rst
place-d48-nontd,2026-12-20,ea017a7,detailed place,-0.606,,,,,534439,39164,no timing-driven placement; runs/first_placement.rst
