# ECO settings

# Repair margins
# Hold is repaired on placement estimates with the margin that the released flow keeps before routing.
set eco_setup_margin 10
set eco_hold_margin 10

# Clock leaves
# A new register on the free-running clock looks for a leaf within eco_leaf_reach um, and each um of distance
# counts as eco_leaf_weight ps of arrival.
set eco_leaf_reach 40.0
set eco_leaf_weight 0.5
