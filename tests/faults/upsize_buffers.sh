# Deliberate test fault: every sg13g2_buf_1 of the routed slice becomes sg13g2_buf_8, which lifts the utilization past its target
set -e
def=build/evb_slice/final/final.def

# Swap the masters in place, the placements unchanged
awk '$1 == "-" && $3 == "sg13g2_buf_1" { sub(/ sg13g2_buf_1 /, " sg13g2_buf_8 "); count++ }
    { print } END { print "fault: " count " sg13g2_buf_1 cells are now sg13g2_buf_8" > "/dev/stderr"; exit !count }' \
    "$def" > "$def.fault"
mv "$def.fault" "$def"
