# Used spare flop left off the chain report
# Drops spare_16_flop, the register that the ECO hangs on the clock and puts into a chain, and numbers the
# rest of its chain on from there. The scan checks must find a clocked flop on no chain.

$1 ~ /^[0-9]+$/ && !dropped && $3 == "spare_16_flop" {
    dropped = 1
    chain = $1
    next
}
dropped && $1 == chain {
    $2 = $2 - 1
}
{
    print
}
END {
    if (!dropped) {
        print "unlisted_spare_flop: spare_16_flop is not in the report" > "/dev/stderr"
        exit 1
    }
}
