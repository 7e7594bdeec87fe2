BEGIN { header = 1 }

/^\$enddefinitions/ { header = 0 }

header && /^\$var/ {
  if (++count > total / 2) {
    dropped[$4] = 1
    next
  }
  kept[$4] = 1
}

!header && /^[01xzXZ]/ {
  code = substr($0, 2)
  if (code in dropped && !(code in kept)) next
}

!header && /^[bBrR]/ {
  if ($NF in dropped && !($NF in kept)) next
}

{ print }
