# Deliberate test fault: the index SRAM of the routed slice is turned on its side
set -e
def=build/evb_slice/final/final.def

# Give u_index_ram.u_sram the west orientation, with its pins no longer to the north
sed -E '/^ *- u_index_ram\.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist / s/\) F?[NS] ;$/) W ;/' "$def" > "$def.fault"
if cmp -s "$def" "$def.fault"; then
    echo "fault: u_index_ram.u_sram was not found in $def"
    exit 1
fi
mv "$def.fault" "$def"
echo "fault: u_index_ram.u_sram turned to W"
