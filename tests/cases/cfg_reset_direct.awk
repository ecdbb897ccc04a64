# Netlist whose write decision takes the cfg synchronizer's output directly. The last stage of the
# register block's core_clk copy of the cfg reset drives a cut net, and an inverter of the cfg
# synchronizer's output drives that stage's loads instead. Give the netlist twice: the first pass finds
# the two output nets.

function output_net(line) {
  match(line, /\.QN\([^)]*\)/)
  return substr(line, RSTART + 4, RLENGTH - 5)
}

FNR == NR {
  if ($0 ~ /^ *[A-Za-z0-9_]+ \\u_csr\/u_cfg_reset_core\/stage2_q/) {
    flop = "core"
  } else if ($0 ~ /^ *[A-Za-z0-9_]+ \\u_clocks\/u_cfg_reset\/u_stage2 /) {
    flop = "cfg"
  } else if ($0 ~ /^ *\);/) {
    flop = ""
  }
  if (flop != "" && $0 ~ /\.QN\(/) {
    nets[flop] = output_net($0)
  }
  next
}

FNR == 1 && !("core" in nets && "cfg" in nets) {
  print "cfg_reset_direct: no output net of the cfg synchronizer or of u_csr/u_cfg_reset_core" > "/dev/stderr"
  exit 1
}

/^ *[A-Za-z0-9_]+ \\u_csr\/u_cfg_reset_core\/stage2_q/ {
  print "  wire cfg_reset_core_cut;"
  cut = 1
}

cut && /\.QN\(/ {
  sub(/\.QN\([^)]*\)/, ".QN(cfg_reset_core_cut)")
  cut = 0
}

/^endmodule/ {
  print "  INVx1_ASAP7_75t_R cfg_reset_direct (.A(" nets["cfg"] "), .Y(" nets["core"] "));"
}

{
  print
}
