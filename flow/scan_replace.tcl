# Scan flops
# Every flop takes its scan twin here, ahead of the power grid, because
# scan_replace crashes on IHP once the grid is built. The scan pins stay open
# until scan_stitch.tcl links the chains after global placement.
scan_replace
