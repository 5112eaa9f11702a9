# Hand-off constraints of the routed block

source flow/scripts/flow.tcl

read_views
read_db $results/6_final.odb

# The functional constraints as sign-off reads them, with the tree built and
# without the flow's own settings for the scan enable
set ::clock_tree_built 1
read_sdc $func_sdc
check_constraints

write_sdc -no_timestamp $results/6_final.sdc
