# Makes floorplan_tap_pair_moved.def from floorplan_reference.def: the north VDD tap at 1/4 moves 60 um west
# sed -f floorplan_tap_pair_moved.sed floorplan_reference.def > floorplan_tap_pair_moved.def
s/+ FIXED ( 745500 2207640 ) N/+ FIXED ( 685500 2207640 ) N/
s/( 710500 2207640 ) ( 780500 2207640 )/( 650500 2207640 ) ( 720500 2207640 )/
