# Drop every other standard cell from a placed tdma_copy DEF, which takes its
# utilization from about 53% to about 38%, outside 54% within 1 point
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && /^ *- / { skip = ($3 !~ /^(TAPCELL|fake)/) && (count++ % 2 == 1) }
!(inside && skip) { print }
inside && skip && /;[ ]*$/ { skip = 0 }
