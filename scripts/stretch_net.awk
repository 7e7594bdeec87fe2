# NAME MAP ENTRY OF THE PIN
$1 ~ /^\*[0-9]+$/ && NF == 2 && $2 == instance && target == "" {
  target = $1 ":" pin
}

# NETS
# Each net is held until its end, since the pins that tell whether it reaches the target
# come after its total capacitance.
$1 == "*D_NET" {
  held = 1
  count = 0
  found = 0
}

held {
  line[++count] = $0
  if (NF >= 2 && $1 == "*I" && $2 == target) found = 1
  if ($1 != "*END") next
  held = 0
  section = ""
  for (i = 1; i <= count; i++) {
    $0 = line[i]
    if ($1 ~ /^\*(CONN|CAP|RES)$/) section = $1
    if (found && $1 == "*D_NET") $3 = $3 * factor
    if (found && section ~ /^\*(CAP|RES)$/ && $1 ~ /^[0-9]+$/) $NF = $NF * factor
    print
  }
  if (found) stretched++
  next
}

{ print }

END {
  if (stretched != 1) {
    print "no single net reaches " instance "/" pin > "/dev/stderr"
    exit 1
  }
}
