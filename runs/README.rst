Runs
====

``runs.csv`` holds one line per run: the stage reached, setup WNS and TNS
at ss, hold WNS, global-route overflow, router DRC count and cell area.
Each run that decided something has a short record here.

- ``01-first-placement.rst``: first synthesis and placement at full size
- ``02-compact-floorplan.rst``: a compact floorplan for 56%, not adopted
