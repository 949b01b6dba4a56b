# Clocked flop left off the chain report
# Drops one flop from the report and numbers the rest of its chain on from there, so that the report
# still reads as whole chains. The flop keeps its clock in the design, and the scan checks must find it
# on no chain. It is the flop at position 200 of chain 3, or the flop named by -v flop=NAME as written
# in the report.

$1 ~ /^[0-9]+$/ && !dropped && ((flop == "" && $1 == 3 && $2 == 200) || (flop != "" && $3 == flop)) {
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
        print "unlisted_flop: no such flop in the report" > "/dev/stderr"
        exit 1
    }
}
