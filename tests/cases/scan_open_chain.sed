# the first scan input of the partition tied low, which cuts one chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
