# Makes clock_trunk_weak_rule.def from clock_trunk_reference.def: the rule's Metal3, which the trunk uses, at minimum width
# sed -f clock_trunk_weak_rule.sed clock_trunk_reference.def > clock_trunk_weak_rule.def
s/+ LAYER Metal3 WIDTH 400 SPACING 420/+ LAYER Metal3 WIDTH 200 SPACING 420/
