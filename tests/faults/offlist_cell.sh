# Deliberate test fault: one compound gate of the routed slice becomes sg13g2_a21oi_1, a cell off the list
set -e
def=build/evb_slice/final/final.def

# Swap the first sg13g2_a21oi_2 for the drive-1 cell that the list removes
awk '!done && $1 == "-" && $3 == "sg13g2_a21oi_2" { sub(/ sg13g2_a21oi_2 /, " sg13g2_a21oi_1 "); done = 1; print "fault: " $2 " is now sg13g2_a21oi_1" > "/dev/stderr" }
    { print } END { exit !done }' "$def" > "$def.fault"
mv "$def.fault" "$def"
