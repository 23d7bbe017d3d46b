Runs
====

``runs.csv`` holds one row for each run that reached a stage worth comparing:
the stage reached, setup WNS and TNS at SS, hold WNS, global-route overflow in
tracks, router violations and area. Hold is at SS with ideal clocks before the
clock tree and at FF from the routed stage on. An empty field was not
measured in that run. The records beside it describe the runs that decided
something:

- ``partition_macro_arrangement.rst``: rows against columns of sample SRAMs
- ``mutant_survivors.rst``: the mutants that the benches do not catch, and why

The routed partition's figures are the flow's own extraction at the finish
stage. No sign-off timing run has been made on them yet.
