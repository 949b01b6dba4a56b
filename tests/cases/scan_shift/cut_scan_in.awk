# Cut scan connection
# Leaves the SI pin of the 2000th scan flop in the netlist unconnected, which breaks one chain in
# its middle. The shift simulation then reads unknown data at that chain's scan_out and fails.

/\.SI\(/ && ++count == 2000 {
    sub(/\.SI\([^)]*\)/, ".SI()")
}
{
    print
}
