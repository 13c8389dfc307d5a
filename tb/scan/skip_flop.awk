# ============================================================================
# skip_flop.awk
# Netlist copy with one scan flop bypassed in its chain
# ============================================================================

# Reads the netlist twice (awk -f skip_flop.awk -v after=N NETLIST NETLIST).
# The first scan flop past the Nth whose scan input comes straight from
# another scan flop takes that flop's scan input instead, so its chain is one
# flop shorter and changes polarity.

function pin_net(text, pin,    start, rest) {
  start = index(text, "." pin "(")
  if (start == 0) {
    return ""
  }
  rest = substr(text, start + length(pin) + 2)
  return substr(rest, 1, index(rest, ")") - 1)
}

# Pass 1: scan input and output of every scan flop
FNR == NR {
  if ($1 ~ /^SDFH/) {
    name = $2
    text = ""
    order[++count] = name
  }
  if (name != "") {
    text = text $0
    if ($0 ~ /\);[ \t]*$/) {
      scan_in[name] = pin_net(text, "SI")
      driver[pin_net(text, "QN")] = name
      name = ""
    }
  }
  next
}

# Choice of the flop to bypass
FNR == 1 {
  for (i = after + 1; i <= count && target == ""; i++) {
    if (scan_in[order[i]] in driver) {
      target = order[i]
      skipped = driver[scan_in[target]]
    }
  }
  if (target == "") {
    print "skip_flop: no scan flop fed by another past flop " after > "/dev/stderr"
    exit 1
  }
  print "skip_flop: " target " bypasses " skipped > "/dev/stderr"
  name = ""
}

# Pass 2: the copy, with one scan input rewired
{
  if ($1 ~ /^SDFH/) {
    name = $2
  }
  start = index($0, ".SI(" scan_in[target] ")")
  if (name == target && start > 0) {
    $0 = substr($0, 1, start + 3) scan_in[skipped] substr($0, start + 4 + length(scan_in[target]))
    done = 1
  }
  if ($0 ~ /\);[ \t]*$/) {
    name = ""
  }
  print
}

END {
  if (!done) {
    exit 1
  }
}
