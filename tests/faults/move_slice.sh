# Deliberate test fault: u_slice1 moves 20 um east in the routed top, which widens the channel to its west
set -e
def=build/imola_evb/final/final.def

# Shift the slice's origin by 20 um in database units
awk '/^UNITS DISTANCE MICRONS/ { units = $4 }
    $1 == "-" && $2 == "u_slice1" && $3 == "evb_slice" && $6 == "(" { $7 += 20 * units; moved = 1 }
    { print } END { exit !moved }' "$def" > "$def.fault"
mv "$def.fault" "$def"
echo "fault: u_slice1 moved 20 um east"
