# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace crashes on this kit once the
# grid is built. The scan pins stay open until scan_chains.tcl stitches the chains after the first placement.
scan_replace
