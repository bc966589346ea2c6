# the first scan input of the netlist tied low, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
