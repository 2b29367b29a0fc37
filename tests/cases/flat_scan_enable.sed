# the first scan flop of the top with its scan enable tied high
0,/\.SE([^)]*)/s//.SE(1'b1)/
