# Deliberate test fault: the core clock period of the top's functional constraints is cut from 8.333 ns to 4 ns
set -e
sdc=constraints/imola_evb.func.sdc

# Cut the period in this copy of the constraints
sed -E 's/^(create_clock -name core_clk -period) 8\.333 /\1 4.000 /' "$sdc" > "$sdc.fault"
if ! grep -q '^create_clock -name core_clk -period 4.000 ' "$sdc.fault"; then
    echo "fault: the core clock period was not found in $sdc"
    exit 1
fi
mv "$sdc.fault" "$sdc"
echo "fault: core_clk period cut to 4 ns in $sdc"
