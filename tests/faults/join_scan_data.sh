# Deliberate test fault: the 1000th scan flop of the routed slice takes its scan data from its own D input
set -e
netlist=build/evb_slice/final/final.v

# Join SCD to D on that flop, which cuts its chain in two
perl -0777 -pe 'my $count = 0; s{(\n\s*sg13g2_sdfrbpq?_\d+\s[^;]*;)}{my $text = $1;
    if (++$count == 1000 && $text =~ /\.D\(([^()]*)\)/) { my $data = $1;
    $text =~ s/\.SCD\([^()]*\)/.SCD($data)/; $text =~ /^\s*(\S+\s+\S+)/;
    print STDERR "fault: SCD of $1 joined to its D input $data\n"; } $text}ge' "$netlist" > "$netlist.fault"
if cmp -s "$netlist" "$netlist.fault"; then
    echo "fault: no scan flop was rewired in $netlist"
    exit 1
fi
mv "$netlist.fault" "$netlist"
