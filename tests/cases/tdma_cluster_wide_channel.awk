# Lower u_part0 by 12 um in a placed tdma_cluster DEF, which opens the pair
# channel below u_part2 to 22.8 um, past its 12 um limit
$1 == "-" && $2 == "u_part0" && $3 == "tdma_copy" { $8 = $8 - 12000 }
{ print }
