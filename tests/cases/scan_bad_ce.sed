# The first SRAM macro enabled whatever scan_en says
0,/\.ce_in([^)]*)/s//.ce_in(1'b1)/
