# Damage for ci-flow-bad: the query inputs lose their delays, and an
# exception names a register that does not exist.
/query_valid query_data/d
$a\
# A crossing bound on a register that is not there.\
set_false_path -hold -from [get_cells {u_ahb_slave.missing_q*}]
