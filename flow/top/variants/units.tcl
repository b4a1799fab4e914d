# run geneva16-06: the combiner fenced in the logic column, beside a shorter
# BIST return fence
source flow/top/variants/first.tcl
set logic_column_units {u_combiner}
set bist_fence_span {0.025 0.2}
