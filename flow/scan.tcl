# Scan

source flow/open.tcl
read_db $out/4_pdn.odb

# swap the flops for scan flops
source scripts/scan_swap.tcl
global_connect

write_db $out/5_scan.odb
