# A layout that leaves release 1.1's frame: the east ring SRAM one site
# further east, the west one flipped, and the VSS strap on M7 one track over

$2 == "u_ring_east" && $6 == "(" {
  $7 += 54
  moved++
}

$2 == "u_ring_west" && $10 == "FN" {
  $10 = "N"
  flipped++
}

/^SPECIALNETS/ { special = 1 }
/^END SPECIALNETS/ { special = 0 }
/^ *- VSS / { net = "VSS" }
/^ *- VDD / { net = "VDD" }

special && net == "VSS" && $2 == "M7" && $6 == "STRIPE" {
  $8 += 64
  strap++
}

{ print }

END {
  if (moved != 1 || flipped != 1 || strap != 1) {
    print "reference_bad.awk: the layout has no macros or strap to change" > "/dev/stderr"
    exit 1
  }
}
