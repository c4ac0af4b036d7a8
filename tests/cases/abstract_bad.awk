# A bad timing model: setup of mc_evt_valid 20 ps larger, no hold arc on dp_hblank

function shifted(line,    head, out) {
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    head = substr(line, 1, RSTART - 1)
    out = out head sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20)
    line = substr(line, RSTART + RLENGTH)
  }
  return out line
}

/^    pin\("/ {
  pin = $0
  sub(/^    pin\("/, "", pin)
  sub(/".*/, "", pin)
}

/^      timing\(\) \{/ {
  count = 0
  inside = 1
}

inside {
  group[++count] = $0
  if ($0 ~ /^      \}/) {
    inside = 0
    kind = ""
    for (i = 1; i <= count; i++) {
      if (group[i] ~ /timing_type :/) {
        kind = group[i]
        sub(/.*timing_type : */, "", kind)
        sub(/ *;.*/, "", kind)
      }
    }
    if (pin == "dp_hblank" && kind == "hold_rising") {
      dropped++
      next
    }
    for (i = 1; i <= count; i++) {
      line = group[i]
      if (pin == "mc_evt_valid" && kind == "setup_rising" && line ~ /^ *values\(|^ *"/) {
        line = shifted(line)
        changed++
      }
      print line
    }
  }
  next
}

{ print }

END {
  if (dropped != 1 || changed == 0) {
    print "abstract_bad.awk: the model has no arcs to change" > "/dev/stderr"
    exit 1
  }
}
