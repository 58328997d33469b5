# Spare cells of bcr_lane
# Written by scripts/spare_plan.py from the start layout of bcr_lane; make spare-plan writes it again

# cluster, target x y, threshold flavour, kind, moved from the target (um)
set spare_clusters {
  {c00 18.142 97.458 SL {tight tracking} 1.00}
  {c01 25.283 132.116 SL {tight tracking} 0.69}
  {c02 27.054 163.345 SL {tight tracking} 1.44}
  {c03 36.125 83.130 SL {tight tracking} 1.29}
  {c04 1.080 1.080 R {lattice} 1.95}
  {c05 25.056 1.080 R {lattice} 12.07}
  {c06 49.032 1.080 R {lattice} 1.88}
  {c07 13.068 15.750 R {lattice} 0.64}
  {c08 37.044 15.750 R {lattice} 0.26}
  {c09 1.080 30.420 R {lattice} 1.43}
  {c10 25.056 30.420 R {lattice} 5.86}
  {c11 49.032 30.420 R {lattice} 1.33}
  {c12 13.068 45.090 R {lattice} 1.90}
  {c13 37.044 45.090 R {lattice} 0.85}
  {c14 1.080 59.760 R {lattice} 0.81}
  {c15 25.056 59.760 R {lattice} 0.37}
  {c16 49.032 59.760 L {lattice} 1.66}
  {c17 13.068 74.430 R {lattice} 2.09}
  {c18 37.044 74.430 R {lattice} 1.12}
  {c19 1.080 89.100 R {lattice} 0.96}
  {c20 25.056 89.100 R {lattice} 0.58}
  {c21 49.032 89.100 R {lattice} 3.22}
  {c22 13.068 103.770 R {lattice} 0.64}
  {c23 37.044 103.770 R {lattice} 0.60}
  {c24 1.080 118.440 R {lattice} 1.85}
  {c25 25.056 118.440 R {lattice} 1.19}
  {c26 49.032 118.440 R {lattice} 2.43}
  {c27 13.068 133.110 R {lattice} 0.77}
  {c28 37.044 133.110 R {lattice} 0.89}
  {c29 1.080 147.780 R {lattice} 2.68}
  {c30 25.056 147.780 R {lattice} 1.16}
  {c31 49.032 147.780 R {lattice} 1.53}
  {c32 13.068 162.450 R {lattice} 0.91}
  {c33 37.044 162.450 R {lattice} 0.41}
  {c34 1.080 177.120 R {lattice} 5.15}
  {c35 25.056 177.120 R {lattice} 0.72}
  {c36 49.032 177.120 R {lattice} 2.33}
}

# name, master, origin x y (database units), orientation, tie net of each input
set spare_cells {
  {spare_c00_dff0 SDFHx1_ASAP7_75t_SL 17712 97740 N {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_dff1 SDFHx1_ASAP7_75t_SL 17712 98280 N {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_icg ICGx1_ASAP7_75t_SL 18630 97200 N {CLK spare_c00_low ENA spare_c00_low SE spare_c00_low}}
  {spare_c00_xor2 XOR2x1_ASAP7_75t_SL 18036 98010 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_xnor2 XNOR2x1_ASAP7_75t_SL 18036 96390 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_ao22 AO22x1_ASAP7_75t_SL 19062 97740 N {A1 spare_c00_low A2 spare_c00_low B1 spare_c00_low B2 spare_c00_low}}
  {spare_c00_aoi21 AOI21x1_ASAP7_75t_SL 18252 98550 FS {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_oai21 OAI21x1_ASAP7_75t_SL 17388 97200 N {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_buf4 BUFx4_ASAP7_75t_SL 18306 98820 N {A spare_c00_high}}
  {spare_c00_inv4 INVx4_ASAP7_75t_SL 18414 97470 FS {A spare_c00_high}}
  {spare_c00_nand2 NAND2x1_ASAP7_75t_SL 18576 96930 FS {A spare_c00_high B spare_c00_high}}
  {spare_c00_nor2 NOR2x1_ASAP7_75t_SL 19062 98280 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_and2 AND2x2_ASAP7_75t_SL 17604 98550 FS {A spare_c00_high B spare_c00_high}}
  {spare_c00_or2 OR2x2_ASAP7_75t_SL 17658 98820 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_buf2 BUFx2_ASAP7_75t_SL 18252 99360 N {A spare_c00_high}}
  {spare_c00_inv1 INVx1_ASAP7_75t_SL 19872 97740 N {A spare_c00_high}}
  {spare_c00_tiehi TIEHIx1_ASAP7_75t_SL 17226 97200 N {H spare_c00_high}}
  {spare_c00_tielo TIELOx1_ASAP7_75t_SL 19386 98280 N {L spare_c00_low}}
  {spare_c01_dff0 SDFHx1_ASAP7_75t_SL 24624 132300 N {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_dff1 SDFHx1_ASAP7_75t_SL 26136 132300 N {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_icg ICGx1_ASAP7_75t_SL 24300 132030 FS {CLK spare_c01_low ENA spare_c01_low SE spare_c01_low}}
  {spare_c01_xor2 XOR2x1_ASAP7_75t_SL 25434 132030 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_xnor2 XNOR2x1_ASAP7_75t_SL 24570 133110 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_ao22 AO22x1_ASAP7_75t_SL 24354 132570 FS {A1 spare_c01_low A2 spare_c01_low B1 spare_c01_low B2 spare_c01_low}}
  {spare_c01_aoi21 AOI21x1_ASAP7_75t_SL 24516 131760 N {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_oai21 OAI21x1_ASAP7_75t_SL 26190 132570 FS {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_buf4 BUFx4_ASAP7_75t_SL 24840 133650 FS {A spare_c01_high}}
  {spare_c01_inv4 INVx4_ASAP7_75t_SL 25704 133380 N {A spare_c01_high}}
  {spare_c01_nand2 NAND2x1_ASAP7_75t_SL 24030 132840 N {A spare_c01_high B spare_c01_high}}
  {spare_c01_nor2 NOR2x1_ASAP7_75t_SL 25110 130680 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_and2 AND2x2_ASAP7_75t_SL 24246 133110 FS {A spare_c01_high B spare_c01_high}}
  {spare_c01_or2 OR2x2_ASAP7_75t_SL 24516 133650 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_buf2 BUFx2_ASAP7_75t_SL 24354 132300 N {A spare_c01_high}}
  {spare_c01_inv1 INVx1_ASAP7_75t_SL 26082 132030 FS {A spare_c01_high}}
  {spare_c01_tiehi TIEHIx1_ASAP7_75t_SL 24516 132840 N {H spare_c01_high}}
  {spare_c01_tielo TIELOx1_ASAP7_75t_SL 24138 132030 FS {L spare_c01_low}}
  {spare_c02_dff0 SDFHx1_ASAP7_75t_SL 26352 162000 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_dff1 SDFHx1_ASAP7_75t_SL 26352 160920 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_icg ICGx1_ASAP7_75t_SL 26352 162540 N {CLK spare_c02_low ENA spare_c02_low SE spare_c02_low}}
  {spare_c02_xor2 XOR2x1_ASAP7_75t_SL 26406 162810 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_xnor2 XNOR2x1_ASAP7_75t_SL 25758 162270 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_ao22 AO22x1_ASAP7_75t_SL 27702 162000 N {A1 spare_c02_low A2 spare_c02_low B1 spare_c02_low B2 spare_c02_low}}
  {spare_c02_aoi21 AOI21x1_ASAP7_75t_SL 26784 163080 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_oai21 OAI21x1_ASAP7_75t_SL 25596 162000 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_buf4 BUFx4_ASAP7_75t_SL 26838 160650 FS {A spare_c02_high}}
  {spare_c02_inv4 INVx4_ASAP7_75t_SL 27486 161190 FS {A spare_c02_high}}
  {spare_c02_nand2 NAND2x1_ASAP7_75t_SL 26082 162810 FS {A spare_c02_high B spare_c02_high}}
  {spare_c02_nor2 NOR2x1_ASAP7_75t_SL 25704 162540 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_and2 AND2x2_ASAP7_75t_SL 26514 160650 FS {A spare_c02_high B spare_c02_high}}
  {spare_c02_or2 OR2x2_ASAP7_75t_SL 26784 163620 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_buf2 BUFx2_ASAP7_75t_SL 25488 162270 FS {A spare_c02_high}}
  {spare_c02_inv1 INVx1_ASAP7_75t_SL 26190 162000 N {A spare_c02_high}}
  {spare_c02_tiehi TIEHIx1_ASAP7_75t_SL 26190 162540 N {H spare_c02_high}}
  {spare_c02_tielo TIELOx1_ASAP7_75t_SL 28026 161730 FS {L spare_c02_low}}
  {spare_c03_dff0 SDFHx1_ASAP7_75t_SL 34398 82890 FS {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_dff1 SDFHx1_ASAP7_75t_SL 33210 83700 N {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_icg ICGx1_ASAP7_75t_SL 34398 82620 N {CLK spare_c03_low ENA spare_c03_low SE spare_c03_low}}
  {spare_c03_xor2 XOR2x1_ASAP7_75t_SL 34776 82350 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_xnor2 XNOR2x1_ASAP7_75t_SL 35694 83430 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_ao22 AO22x1_ASAP7_75t_SL 35370 84240 N {A1 spare_c03_low A2 spare_c03_low B1 spare_c03_low B2 spare_c03_low}}
  {spare_c03_aoi21 AOI21x1_ASAP7_75t_SL 33804 82080 N {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_oai21 OAI21x1_ASAP7_75t_SL 36018 83970 FS {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_buf4 BUFx4_ASAP7_75t_SL 33804 83160 N {A spare_c03_high}}
  {spare_c03_inv4 INVx4_ASAP7_75t_SL 36126 82620 N {A spare_c03_high}}
  {spare_c03_nand2 NAND2x1_ASAP7_75t_SL 35478 83970 FS {A spare_c03_high B spare_c03_high}}
  {spare_c03_nor2 NOR2x1_ASAP7_75t_SL 34290 84240 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_and2 AND2x2_ASAP7_75t_SL 33480 83430 FS {A spare_c03_high B spare_c03_high}}
  {spare_c03_or2 OR2x2_ASAP7_75t_SL 35424 84510 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_buf2 BUFx2_ASAP7_75t_SL 34344 83160 N {A spare_c03_high}}
  {spare_c03_inv1 INVx1_ASAP7_75t_SL 35046 82080 N {A spare_c03_high}}
  {spare_c03_tiehi TIEHIx1_ASAP7_75t_SL 34614 82350 FS {H spare_c03_high}}
  {spare_c03_tielo TIELOx1_ASAP7_75t_SL 34992 81810 FS {L spare_c03_low}}
  {spare_c04_dff0 SDFHx1_ASAP7_75t_R 1188 1080 N {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_dff1 SDFHx1_ASAP7_75t_R 1188 1350 FS {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_icg ICGx1_ASAP7_75t_R 1404 1620 N {CLK spare_c04_low ENA spare_c04_low SE spare_c04_low}}
  {spare_c04_xor2 XOR2x1_ASAP7_75t_R 1404 1890 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_xnor2 XNOR2x1_ASAP7_75t_R 1404 2160 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_ao22 AO22x1_ASAP7_75t_R 2376 1620 N {A1 spare_c04_low A2 spare_c04_low B1 spare_c04_low B2 spare_c04_low}}
  {spare_c04_aoi21 AOI21x1_ASAP7_75t_R 2970 1080 N {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_oai21 OAI21x1_ASAP7_75t_R 1674 2700 N {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_buf4 BUFx4_ASAP7_75t_R 3402 1080 N {A spare_c04_high}}
  {spare_c04_inv4 INVx4_ASAP7_75t_R 2538 1350 FS {A spare_c04_high}}
  {spare_c04_nand2 NAND2x1_ASAP7_75t_R 1350 2700 N {A spare_c04_high B spare_c04_high}}
  {spare_c04_nor2 NOR2x1_ASAP7_75t_R 1620 2970 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_and2 AND2x2_ASAP7_75t_R 1296 2970 FS {A spare_c04_high B spare_c04_high}}
  {spare_c04_or2 OR2x2_ASAP7_75t_R 1512 3240 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_buf2 BUFx2_ASAP7_75t_R 1242 3240 N {A spare_c04_high}}
  {spare_c04_inv1 INVx1_ASAP7_75t_R 1242 1620 N {A spare_c04_high}}
  {spare_c04_tiehi TIEHIx1_ASAP7_75t_R 1242 1890 FS {H spare_c04_high}}
  {spare_c04_tielo TIELOx1_ASAP7_75t_R 1242 2160 N {L spare_c04_low}}
  {spare_c05_dff0 SDFHx1_ASAP7_75t_R 18090 5400 N {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_dff1 SDFHx1_ASAP7_75t_R 18090 9180 N {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_icg ICGx1_ASAP7_75t_R 17118 5400 N {CLK spare_c05_low ENA spare_c05_low SE spare_c05_low}}
  {spare_c05_xor2 XOR2x1_ASAP7_75t_R 18576 6210 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_xnor2 XNOR2x1_ASAP7_75t_R 17496 5940 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_ao22 AO22x1_ASAP7_75t_R 18576 6480 N {A1 spare_c05_low A2 spare_c05_low B1 spare_c05_low B2 spare_c05_low}}
  {spare_c05_aoi21 AOI21x1_ASAP7_75t_R 18252 6750 FS {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_oai21 OAI21x1_ASAP7_75t_R 18414 7020 N {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_buf4 BUFx4_ASAP7_75t_R 18576 5940 N {A spare_c05_high}}
  {spare_c05_inv4 INVx4_ASAP7_75t_R 17172 4860 N {A spare_c05_high}}
  {spare_c05_nand2 NAND2x1_ASAP7_75t_R 17172 5940 N {A spare_c05_high B spare_c05_high}}
  {spare_c05_nor2 NOR2x1_ASAP7_75t_R 18360 7290 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_and2 AND2x2_ASAP7_75t_R 18576 7560 N {A spare_c05_high B spare_c05_high}}
  {spare_c05_or2 OR2x2_ASAP7_75t_R 16362 5400 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_buf2 BUFx2_ASAP7_75t_R 17172 6210 FS {A spare_c05_high}}
  {spare_c05_inv1 INVx1_ASAP7_75t_R 18522 5670 FS {A spare_c05_high}}
  {spare_c05_tiehi TIEHIx1_ASAP7_75t_R 18522 4590 FS {H spare_c05_high}}
  {spare_c05_tielo TIELOx1_ASAP7_75t_R 17820 4860 N {L spare_c05_low}}
  {spare_c06_dff0 SDFHx1_ASAP7_75t_R 47574 1080 N {CLK spare_c06_low D spare_c06_low SE spare_c06_low SI spare_c06_low}}
  {spare_c06_dff1 SDFHx1_ASAP7_75t_R 47574 1350 FS {CLK spare_c06_low D spare_c06_low SE spare_c06_low SI spare_c06_low}}
  {spare_c06_icg ICGx1_ASAP7_75t_R 47736 1620 N {CLK spare_c06_low ENA spare_c06_low SE spare_c06_low}}
  {spare_c06_xor2 XOR2x1_ASAP7_75t_R 47952 1890 FS {A spare_c06_low B spare_c06_low}}
  {spare_c06_xnor2 XNOR2x1_ASAP7_75t_R 46926 1080 N {A spare_c06_low B spare_c06_low}}
  {spare_c06_ao22 AO22x1_ASAP7_75t_R 48006 2160 N {A1 spare_c06_low A2 spare_c06_low B1 spare_c06_low B2 spare_c06_low}}
  {spare_c06_aoi21 AOI21x1_ASAP7_75t_R 47142 1350 FS {A1 spare_c06_high A2 spare_c06_high B spare_c06_high}}
  {spare_c06_oai21 OAI21x1_ASAP7_75t_R 47304 1620 N {A1 spare_c06_high A2 spare_c06_high B spare_c06_high}}
  {spare_c06_buf4 BUFx4_ASAP7_75t_R 47574 1890 FS {A spare_c06_high}}
  {spare_c06_inv4 INVx4_ASAP7_75t_R 48600 1890 FS {A spare_c06_high}}
  {spare_c06_nand2 NAND2x1_ASAP7_75t_R 48060 2430 FS {A spare_c06_high B spare_c06_high}}
  {spare_c06_nor2 NOR2x1_ASAP7_75t_R 46602 1080 N {A spare_c06_low B spare_c06_low}}
  {spare_c06_and2 AND2x2_ASAP7_75t_R 47682 2160 N {A spare_c06_high B spare_c06_high}}
  {spare_c06_or2 OR2x2_ASAP7_75t_R 48492 2160 N {A spare_c06_low B spare_c06_low}}
  {spare_c06_buf2 BUFx2_ASAP7_75t_R 46872 1350 FS {A spare_c06_high}}
  {spare_c06_inv1 INVx1_ASAP7_75t_R 48708 1620 N {A spare_c06_high}}
  {spare_c06_tiehi TIEHIx1_ASAP7_75t_R 47412 1890 FS {H spare_c06_high}}
  {spare_c06_tielo TIELOx1_ASAP7_75t_R 47142 1620 N {L spare_c06_low}}
  {spare_c07_dff0 SDFHx1_ASAP7_75t_R 11988 16200 N {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_dff1 SDFHx1_ASAP7_75t_R 13176 15930 FS {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_icg ICGx1_ASAP7_75t_R 11880 17550 FS {CLK spare_c07_low ENA spare_c07_low SE spare_c07_low}}
  {spare_c07_xor2 XOR2x1_ASAP7_75t_R 12312 16740 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_xnor2 XNOR2x1_ASAP7_75t_R 12474 15660 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_ao22 AO22x1_ASAP7_75t_R 12582 15390 FS {A1 spare_c07_low A2 spare_c07_low B1 spare_c07_low B2 spare_c07_low}}
  {spare_c07_aoi21 AOI21x1_ASAP7_75t_R 13716 16470 FS {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_oai21 OAI21x1_ASAP7_75t_R 12474 14580 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_buf4 BUFx4_ASAP7_75t_R 13662 16200 N {A spare_c07_high}}
  {spare_c07_inv4 INVx4_ASAP7_75t_R 13122 17280 N {A spare_c07_high}}
  {spare_c07_nand2 NAND2x1_ASAP7_75t_R 10962 16470 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_nor2 NOR2x1_ASAP7_75t_R 13284 15120 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_and2 AND2x2_ASAP7_75t_R 14148 16470 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_or2 OR2x2_ASAP7_75t_R 12150 14580 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_buf2 BUFx2_ASAP7_75t_R 11934 15660 N {A spare_c07_high}}
  {spare_c07_inv1 INVx1_ASAP7_75t_R 11826 16200 N {A spare_c07_high}}
  {spare_c07_tiehi TIEHIx1_ASAP7_75t_R 12150 16740 N {H spare_c07_high}}
  {spare_c07_tielo TIELOx1_ASAP7_75t_R 13122 15660 N {L spare_c07_low}}
  {spare_c08_dff0 SDFHx1_ASAP7_75t_R 36396 15930 FS {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_dff1 SDFHx1_ASAP7_75t_R 36990 15390 FS {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_icg ICGx1_ASAP7_75t_R 36342 16470 FS {CLK spare_c08_low ENA spare_c08_low SE spare_c08_low}}
  {spare_c08_xor2 XOR2x1_ASAP7_75t_R 37746 15930 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_xnor2 XNOR2x1_ASAP7_75t_R 36720 14850 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_ao22 AO22x1_ASAP7_75t_R 36342 16200 N {A1 spare_c08_low A2 spare_c08_low B1 spare_c08_low B2 spare_c08_low}}
  {spare_c08_aoi21 AOI21x1_ASAP7_75t_R 36828 17280 N {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_oai21 OAI21x1_ASAP7_75t_R 38394 15930 FS {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_buf4 BUFx4_ASAP7_75t_R 36342 14850 FS {A spare_c08_high}}
  {spare_c08_inv4 INVx4_ASAP7_75t_R 37800 16740 N {A spare_c08_high}}
  {spare_c08_nand2 NAND2x1_ASAP7_75t_R 35424 15660 N {A spare_c08_high B spare_c08_high}}
  {spare_c08_nor2 NOR2x1_ASAP7_75t_R 36504 17280 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_and2 AND2x2_ASAP7_75t_R 37962 15120 N {A spare_c08_high B spare_c08_high}}
  {spare_c08_or2 OR2x2_ASAP7_75t_R 35532 15390 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_buf2 BUFx2_ASAP7_75t_R 37368 14850 FS {A spare_c08_high}}
  {spare_c08_inv1 INVx1_ASAP7_75t_R 37260 16200 N {A spare_c08_high}}
  {spare_c08_tiehi TIEHIx1_ASAP7_75t_R 36234 15930 FS {H spare_c08_high}}
  {spare_c08_tielo TIELOx1_ASAP7_75t_R 36396 15390 FS {L spare_c08_low}}
  {spare_c09_dff0 SDFHx1_ASAP7_75t_R 1188 29700 N {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_dff1 SDFHx1_ASAP7_75t_R 1188 29430 FS {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_icg ICGx1_ASAP7_75t_R 1242 29970 FS {CLK spare_c09_low ENA spare_c09_low SE spare_c09_low}}
  {spare_c09_xor2 XOR2x1_ASAP7_75t_R 1566 29160 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_xnor2 XNOR2x1_ASAP7_75t_R 1566 30240 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_ao22 AO22x1_ASAP7_75t_R 1620 28890 FS {A1 spare_c09_low A2 spare_c09_low B1 spare_c09_low B2 spare_c09_low}}
  {spare_c09_aoi21 AOI21x1_ASAP7_75t_R 1674 30510 FS {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_oai21 OAI21x1_ASAP7_75t_R 1674 28620 N {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_buf4 BUFx4_ASAP7_75t_R 1188 29160 N {A spare_c09_high}}
  {spare_c09_inv4 INVx4_ASAP7_75t_R 1242 30240 N {A spare_c09_high}}
  {spare_c09_nand2 NAND2x1_ASAP7_75t_R 2538 29430 FS {A spare_c09_high B spare_c09_high}}
  {spare_c09_nor2 NOR2x1_ASAP7_75t_R 1728 30780 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_and2 AND2x2_ASAP7_75t_R 1350 30510 FS {A spare_c09_high B spare_c09_high}}
  {spare_c09_or2 OR2x2_ASAP7_75t_R 2106 28890 FS {A spare_c09_low B spare_c09_low}}
  {spare_c09_buf2 BUFx2_ASAP7_75t_R 2214 29160 N {A spare_c09_high}}
  {spare_c09_inv1 INVx1_ASAP7_75t_R 2214 30240 N {A spare_c09_high}}
  {spare_c09_tiehi TIEHIx1_ASAP7_75t_R 1458 28890 FS {H spare_c09_high}}
  {spare_c09_tielo TIELOx1_ASAP7_75t_R 2106 30510 FS {L spare_c09_low}}
  {spare_c10_dff0 SDFHx1_ASAP7_75t_R 29268 31320 N {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_dff1 SDFHx1_ASAP7_75t_R 29376 32670 FS {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_icg ICGx1_ASAP7_75t_R 28836 30240 N {CLK spare_c10_low ENA spare_c10_low SE spare_c10_low}}
  {spare_c10_xor2 XOR2x1_ASAP7_75t_R 29214 32130 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_xnor2 XNOR2x1_ASAP7_75t_R 29214 29970 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_ao22 AO22x1_ASAP7_75t_R 29376 31050 FS {A1 spare_c10_low A2 spare_c10_low B1 spare_c10_low B2 spare_c10_low}}
  {spare_c10_aoi21 AOI21x1_ASAP7_75t_R 29160 31590 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_oai21 OAI21x1_ASAP7_75t_R 29430 30510 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_buf4 BUFx4_ASAP7_75t_R 29916 31590 FS {A spare_c10_high}}
  {spare_c10_inv4 INVx4_ASAP7_75t_R 30618 31320 N {A spare_c10_high}}
  {spare_c10_nand2 NAND2x1_ASAP7_75t_R 29160 32400 N {A spare_c10_high B spare_c10_high}}
  {spare_c10_nor2 NOR2x1_ASAP7_75t_R 31644 31320 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_and2 AND2x2_ASAP7_75t_R 28134 31590 FS {A spare_c10_high B spare_c10_high}}
  {spare_c10_or2 OR2x2_ASAP7_75t_R 28836 32400 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_buf2 BUFx2_ASAP7_75t_R 29430 32940 N {A spare_c10_high}}
  {spare_c10_inv1 INVx1_ASAP7_75t_R 30510 31050 FS {A spare_c10_high}}
  {spare_c10_tiehi TIEHIx1_ASAP7_75t_R 29322 30780 N {H spare_c10_high}}
  {spare_c10_tielo TIELOx1_ASAP7_75t_R 28836 31860 N {L spare_c10_low}}
  {spare_c11_dff0 SDFHx1_ASAP7_75t_R 47574 30510 FS {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_dff1 SDFHx1_ASAP7_75t_R 47574 31050 FS {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_icg ICGx1_ASAP7_75t_R 47736 31590 FS {CLK spare_c11_low ENA spare_c11_low SE spare_c11_low}}
  {spare_c11_xor2 XOR2x1_ASAP7_75t_R 47952 31860 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_xnor2 XNOR2x1_ASAP7_75t_R 47952 29160 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_ao22 AO22x1_ASAP7_75t_R 48006 29700 N {A1 spare_c11_low A2 spare_c11_low B1 spare_c11_low B2 spare_c11_low}}
  {spare_c11_aoi21 AOI21x1_ASAP7_75t_R 47142 30510 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_oai21 OAI21x1_ASAP7_75t_R 48384 31320 N {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_buf4 BUFx4_ASAP7_75t_R 47196 31050 FS {A spare_c11_high}}
  {spare_c11_inv4 INVx4_ASAP7_75t_R 47358 29700 N {A spare_c11_high}}
  {spare_c11_nand2 NAND2x1_ASAP7_75t_R 46980 29970 FS {A spare_c11_high B spare_c11_high}}
  {spare_c11_nor2 NOR2x1_ASAP7_75t_R 48114 28890 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_and2 AND2x2_ASAP7_75t_R 46872 31050 FS {A spare_c11_high B spare_c11_high}}
  {spare_c11_or2 OR2x2_ASAP7_75t_R 48600 31860 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_buf2 BUFx2_ASAP7_75t_R 48654 29970 FS {A spare_c11_high}}
  {spare_c11_inv1 INVx1_ASAP7_75t_R 48708 30780 N {A spare_c11_high}}
  {spare_c11_tiehi TIEHIx1_ASAP7_75t_R 48708 31590 FS {H spare_c11_high}}
  {spare_c11_tielo TIELOx1_ASAP7_75t_R 47574 31590 FS {L spare_c11_low}}
  {spare_c12_dff0 SDFHx1_ASAP7_75t_R 12636 43470 FS {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_dff1 SDFHx1_ASAP7_75t_R 13176 42660 N {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_icg ICGx1_ASAP7_75t_R 12312 43740 N {CLK spare_c12_low ENA spare_c12_low SE spare_c12_low}}
  {spare_c12_xor2 XOR2x1_ASAP7_75t_R 13176 41850 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_xnor2 XNOR2x1_ASAP7_75t_R 11880 44280 N {A spare_c12_low B spare_c12_low}}
  {spare_c12_ao22 AO22x1_ASAP7_75t_R 12798 42390 FS {A1 spare_c12_low A2 spare_c12_low B1 spare_c12_low B2 spare_c12_low}}
  {spare_c12_aoi21 AOI21x1_ASAP7_75t_R 14634 43740 N {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_oai21 OAI21x1_ASAP7_75t_R 11610 44010 FS {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_buf4 BUFx4_ASAP7_75t_R 14634 42930 FS {A spare_c12_high}}
  {spare_c12_inv4 INVx4_ASAP7_75t_R 13608 42930 FS {A spare_c12_high}}
  {spare_c12_nand2 NAND2x1_ASAP7_75t_R 13284 44550 FS {A spare_c12_high B spare_c12_high}}
  {spare_c12_nor2 NOR2x1_ASAP7_75t_R 13284 45360 N {A spare_c12_low B spare_c12_low}}
  {spare_c12_and2 AND2x2_ASAP7_75t_R 11934 42390 FS {A spare_c12_high B spare_c12_high}}
  {spare_c12_or2 OR2x2_ASAP7_75t_R 13824 41850 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_buf2 BUFx2_ASAP7_75t_R 13608 43200 N {A spare_c12_high}}
  {spare_c12_inv1 INVx1_ASAP7_75t_R 13176 44010 FS {A spare_c12_high}}
  {spare_c12_tiehi TIEHIx1_ASAP7_75t_R 13986 43470 FS {H spare_c12_high}}
  {spare_c12_tielo TIELOx1_ASAP7_75t_R 13230 44280 N {L spare_c12_low}}
  {spare_c13_dff0 SDFHx1_ASAP7_75t_R 36396 45900 N {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_dff1 SDFHx1_ASAP7_75t_R 38124 46170 FS {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_icg ICGx1_ASAP7_75t_R 35802 46170 FS {CLK spare_c13_low ENA spare_c13_low SE spare_c13_low}}
  {spare_c13_xor2 XOR2x1_ASAP7_75t_R 35748 45900 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_xnor2 XNOR2x1_ASAP7_75t_R 35964 44550 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_ao22 AO22x1_ASAP7_75t_R 36288 45360 N {A1 spare_c13_low A2 spare_c13_low B1 spare_c13_low B2 spare_c13_low}}
  {spare_c13_aoi21 AOI21x1_ASAP7_75t_R 37152 45090 FS {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_oai21 OAI21x1_ASAP7_75t_R 36882 44550 FS {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_buf4 BUFx4_ASAP7_75t_R 36882 45630 FS {A spare_c13_high}}
  {spare_c13_inv4 INVx4_ASAP7_75t_R 36882 44820 N {A spare_c13_high}}
  {spare_c13_nand2 NAND2x1_ASAP7_75t_R 35424 45900 N {A spare_c13_high B spare_c13_high}}
  {spare_c13_nor2 NOR2x1_ASAP7_75t_R 37044 47520 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_and2 AND2x2_ASAP7_75t_R 38178 46440 N {A spare_c13_high B spare_c13_high}}
  {spare_c13_or2 OR2x2_ASAP7_75t_R 37908 46980 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_buf2 BUFx2_ASAP7_75t_R 36936 43740 N {A spare_c13_high}}
  {spare_c13_inv1 INVx1_ASAP7_75t_R 37584 46170 FS {A spare_c13_high}}
  {spare_c13_tiehi TIEHIx1_ASAP7_75t_R 38178 45900 N {H spare_c13_high}}
  {spare_c13_tielo TIELOx1_ASAP7_75t_R 37584 45090 FS {L spare_c13_low}}
  {spare_c14_dff0 SDFHx1_ASAP7_75t_R 1188 59670 FS {CLK spare_c14_low D spare_c14_low SE spare_c14_low SI spare_c14_low}}
  {spare_c14_dff1 SDFHx1_ASAP7_75t_R 1188 60210 FS {CLK spare_c14_low D spare_c14_low SE spare_c14_low SI spare_c14_low}}
  {spare_c14_icg ICGx1_ASAP7_75t_R 1404 59940 N {CLK spare_c14_low ENA spare_c14_low SE spare_c14_low}}
  {spare_c14_xor2 XOR2x1_ASAP7_75t_R 1566 59400 N {A spare_c14_low B spare_c14_low}}
  {spare_c14_xnor2 XNOR2x1_ASAP7_75t_R 1566 59130 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_ao22 AO22x1_ASAP7_75t_R 1620 60480 N {A1 spare_c14_low A2 spare_c14_low B1 spare_c14_low B2 spare_c14_low}}
  {spare_c14_aoi21 AOI21x1_ASAP7_75t_R 1674 58860 N {A1 spare_c14_high A2 spare_c14_high B spare_c14_high}}
  {spare_c14_oai21 OAI21x1_ASAP7_75t_R 2538 59670 FS {A1 spare_c14_high A2 spare_c14_high B spare_c14_high}}
  {spare_c14_buf4 BUFx4_ASAP7_75t_R 1188 59400 N {A spare_c14_high}}
  {spare_c14_inv4 INVx4_ASAP7_75t_R 1242 59130 FS {A spare_c14_high}}
  {spare_c14_nand2 NAND2x1_ASAP7_75t_R 1728 58590 FS {A spare_c14_high B spare_c14_high}}
  {spare_c14_nor2 NOR2x1_ASAP7_75t_R 1728 60750 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_and2 AND2x2_ASAP7_75t_R 1350 58860 N {A spare_c14_high B spare_c14_high}}
  {spare_c14_or2 OR2x2_ASAP7_75t_R 2106 60480 N {A spare_c14_low B spare_c14_low}}
  {spare_c14_buf2 BUFx2_ASAP7_75t_R 2214 59400 N {A spare_c14_high}}
  {spare_c14_inv1 INVx1_ASAP7_75t_R 1242 59940 N {A spare_c14_high}}
  {spare_c14_tiehi TIEHIx1_ASAP7_75t_R 2214 59130 FS {H spare_c14_high}}
  {spare_c14_tielo TIELOx1_ASAP7_75t_R 1458 60480 N {L spare_c14_low}}
  {spare_c15_dff0 SDFHx1_ASAP7_75t_R 24354 59400 N {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_dff1 SDFHx1_ASAP7_75t_R 24084 59670 FS {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_icg ICGx1_ASAP7_75t_R 24516 58860 N {CLK spare_c15_low ENA spare_c15_low SE spare_c15_low}}
  {spare_c15_xor2 XOR2x1_ASAP7_75t_R 24678 59130 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_xnor2 XNOR2x1_ASAP7_75t_R 24732 59940 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_ao22 AO22x1_ASAP7_75t_R 24786 58590 FS {A1 spare_c15_low A2 spare_c15_low B1 spare_c15_low B2 spare_c15_low}}
  {spare_c15_aoi21 AOI21x1_ASAP7_75t_R 24786 58320 N {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_oai21 OAI21x1_ASAP7_75t_R 24786 60480 N {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_buf4 BUFx4_ASAP7_75t_R 24354 59940 N {A spare_c15_high}}
  {spare_c15_inv4 INVx4_ASAP7_75t_R 25704 59400 N {A spare_c15_high}}
  {spare_c15_nand2 NAND2x1_ASAP7_75t_R 25380 59940 N {A spare_c15_high B spare_c15_high}}
  {spare_c15_nor2 NOR2x1_ASAP7_75t_R 25488 58860 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_and2 AND2x2_ASAP7_75t_R 24462 58590 FS {A spare_c15_high B spare_c15_high}}
  {spare_c15_or2 OR2x2_ASAP7_75t_R 25272 58590 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_buf2 BUFx2_ASAP7_75t_R 24408 59130 FS {A spare_c15_high}}
  {spare_c15_inv1 INVx1_ASAP7_75t_R 24192 59400 N {A spare_c15_high}}
  {spare_c15_tiehi TIEHIx1_ASAP7_75t_R 24354 58860 N {H spare_c15_high}}
  {spare_c15_tielo TIELOx1_ASAP7_75t_R 26136 59400 N {L spare_c15_low}}
  {spare_c16_dff0 SDFHx1_ASAP7_75t_L 47574 59400 N {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_dff1 SDFHx1_ASAP7_75t_L 47574 60480 N {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_icg ICGx1_ASAP7_75t_L 47736 58860 N {CLK spare_c16_low ENA spare_c16_low SE spare_c16_low}}
  {spare_c16_xor2 XOR2x1_ASAP7_75t_L 47790 59940 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_xnor2 XNOR2x1_ASAP7_75t_L 47952 58320 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_ao22 AO22x1_ASAP7_75t_L 46764 59400 N {A1 spare_c16_low A2 spare_c16_low B1 spare_c16_low B2 spare_c16_low}}
  {spare_c16_aoi21 AOI21x1_ASAP7_75t_L 48168 58050 FS {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_oai21 OAI21x1_ASAP7_75t_L 48006 57780 N {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_buf4 BUFx4_ASAP7_75t_L 47304 58320 N {A spare_c16_high}}
  {spare_c16_inv4 INVx4_ASAP7_75t_L 48600 58320 N {A spare_c16_high}}
  {spare_c16_nand2 NAND2x1_ASAP7_75t_L 48600 58050 FS {A spare_c16_high B spare_c16_high}}
  {spare_c16_nor2 NOR2x1_ASAP7_75t_L 47250 60480 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_and2 AND2x2_ASAP7_75t_L 48060 57510 FS {A spare_c16_high B spare_c16_high}}
  {spare_c16_or2 OR2x2_ASAP7_75t_L 48438 57780 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_buf2 BUFx2_ASAP7_75t_L 48654 58590 FS {A spare_c16_high}}
  {spare_c16_inv1 INVx1_ASAP7_75t_L 47628 59940 N {A spare_c16_high}}
  {spare_c16_tiehi TIEHIx1_ASAP7_75t_L 48708 58860 N {H spare_c16_high}}
  {spare_c16_tielo TIELOx1_ASAP7_75t_L 47304 59130 FS {L spare_c16_low}}
  {spare_c17_dff0 SDFHx1_ASAP7_75t_R 11016 73440 N {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_dff1 SDFHx1_ASAP7_75t_R 10638 71820 N {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_icg ICGx1_ASAP7_75t_R 11394 74250 FS {CLK spare_c17_low ENA spare_c17_low SE spare_c17_low}}
  {spare_c17_xor2 XOR2x1_ASAP7_75t_R 10962 72900 N {A spare_c17_low B spare_c17_low}}
  {spare_c17_xnor2 XNOR2x1_ASAP7_75t_R 12150 73710 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_ao22 AO22x1_ASAP7_75t_R 11610 74520 N {A1 spare_c17_low A2 spare_c17_low B1 spare_c17_low B2 spare_c17_low}}
  {spare_c17_aoi21 AOI21x1_ASAP7_75t_R 11934 72630 FS {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_oai21 OAI21x1_ASAP7_75t_R 12798 73440 N {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_buf4 BUFx4_ASAP7_75t_R 10098 73710 FS {A spare_c17_high}}
  {spare_c17_inv4 INVx4_ASAP7_75t_R 10638 72900 N {A spare_c17_high}}
  {spare_c17_nand2 NAND2x1_ASAP7_75t_R 11502 75060 N {A spare_c17_high B spare_c17_high}}
  {spare_c17_nor2 NOR2x1_ASAP7_75t_R 11880 72090 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_and2 AND2x2_ASAP7_75t_R 12366 74520 N {A spare_c17_high B spare_c17_high}}
  {spare_c17_or2 OR2x2_ASAP7_75t_R 11178 75060 N {A spare_c17_low B spare_c17_low}}
  {spare_c17_buf2 BUFx2_ASAP7_75t_R 10692 73170 FS {A spare_c17_high}}
  {spare_c17_inv1 INVx1_ASAP7_75t_R 10746 73980 N {A spare_c17_high}}
  {spare_c17_tiehi TIEHIx1_ASAP7_75t_R 12798 73710 FS {H spare_c17_high}}
  {spare_c17_tielo TIELOx1_ASAP7_75t_R 12366 72630 FS {L spare_c17_low}}
  {spare_c18_dff0 SDFHx1_ASAP7_75t_R 35478 74520 N {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_dff1 SDFHx1_ASAP7_75t_R 35478 75330 FS {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_icg ICGx1_ASAP7_75t_R 37152 74520 N {CLK spare_c18_low ENA spare_c18_low SE spare_c18_low}}
  {spare_c18_xor2 XOR2x1_ASAP7_75t_R 35478 73440 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_xnor2 XNOR2x1_ASAP7_75t_R 36072 73170 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_ao22 AO22x1_ASAP7_75t_R 36396 74250 FS {A1 spare_c18_low A2 spare_c18_low B1 spare_c18_low B2 spare_c18_low}}
  {spare_c18_aoi21 AOI21x1_ASAP7_75t_R 36936 75060 N {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_oai21 OAI21x1_ASAP7_75t_R 35100 73710 FS {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_buf4 BUFx4_ASAP7_75t_R 35100 75330 FS {A spare_c18_high}}
  {spare_c18_inv4 INVx4_ASAP7_75t_R 35100 74790 FS {A spare_c18_high}}
  {spare_c18_nand2 NAND2x1_ASAP7_75t_R 36828 75330 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_nor2 NOR2x1_ASAP7_75t_R 35640 75870 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_and2 AND2x2_ASAP7_75t_R 36882 73710 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_or2 OR2x2_ASAP7_75t_R 35154 73440 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_buf2 BUFx2_ASAP7_75t_R 36234 75600 N {A spare_c18_high}}
  {spare_c18_inv1 INVx1_ASAP7_75t_R 35316 74520 N {A spare_c18_high}}
  {spare_c18_tiehi TIEHIx1_ASAP7_75t_R 36288 73980 N {H spare_c18_high}}
  {spare_c18_tielo TIELOx1_ASAP7_75t_R 34884 74250 FS {L spare_c18_low}}
  {spare_c19_dff0 SDFHx1_ASAP7_75t_R 1188 88830 FS {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_dff1 SDFHx1_ASAP7_75t_R 1188 88560 N {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_icg ICGx1_ASAP7_75t_R 1404 89100 N {CLK spare_c19_low ENA spare_c19_low SE spare_c19_low}}
  {spare_c19_xor2 XOR2x1_ASAP7_75t_R 1566 88290 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_xnor2 XNOR2x1_ASAP7_75t_R 1566 89370 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_ao22 AO22x1_ASAP7_75t_R 1620 88020 N {A1 spare_c19_low A2 spare_c19_low B1 spare_c19_low B2 spare_c19_low}}
  {spare_c19_aoi21 AOI21x1_ASAP7_75t_R 1674 89640 N {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_oai21 OAI21x1_ASAP7_75t_R 2538 88830 FS {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_buf4 BUFx4_ASAP7_75t_R 2376 89100 N {A spare_c19_high}}
  {spare_c19_inv4 INVx4_ASAP7_75t_R 1242 88290 FS {A spare_c19_high}}
  {spare_c19_nand2 NAND2x1_ASAP7_75t_R 1242 89370 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_nor2 NOR2x1_ASAP7_75t_R 2214 88290 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_and2 AND2x2_ASAP7_75t_R 2214 89370 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_or2 OR2x2_ASAP7_75t_R 2538 88560 N {A spare_c19_low B spare_c19_low}}
  {spare_c19_buf2 BUFx2_ASAP7_75t_R 1728 87750 FS {A spare_c19_high}}
  {spare_c19_inv1 INVx1_ASAP7_75t_R 1242 89100 N {A spare_c19_high}}
  {spare_c19_tiehi TIEHIx1_ASAP7_75t_R 1782 89910 FS {H spare_c19_high}}
  {spare_c19_tielo TIELOx1_ASAP7_75t_R 1512 89640 N {L spare_c19_low}}
  {spare_c20_dff0 SDFHx1_ASAP7_75t_R 24030 88830 FS {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_dff1 SDFHx1_ASAP7_75t_R 24030 87750 FS {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_icg ICGx1_ASAP7_75t_R 23220 89100 N {CLK spare_c20_low ENA spare_c20_low SE spare_c20_low}}
  {spare_c20_xor2 XOR2x1_ASAP7_75t_R 24948 88020 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_xnor2 XNOR2x1_ASAP7_75t_R 24408 90180 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_ao22 AO22x1_ASAP7_75t_R 24840 89100 N {A1 spare_c20_low A2 spare_c20_low B1 spare_c20_low B2 spare_c20_low}}
  {spare_c20_aoi21 AOI21x1_ASAP7_75t_R 24030 89640 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_oai21 OAI21x1_ASAP7_75t_R 24030 87480 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_buf4 BUFx4_ASAP7_75t_R 23976 88560 N {A spare_c20_high}}
  {spare_c20_inv4 INVx4_ASAP7_75t_R 23706 88830 FS {A spare_c20_high}}
  {spare_c20_nand2 NAND2x1_ASAP7_75t_R 23976 88290 FS {A spare_c20_high B spare_c20_high}}
  {spare_c20_nor2 NOR2x1_ASAP7_75t_R 25704 88560 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_and2 AND2x2_ASAP7_75t_R 23706 88020 N {A spare_c20_high B spare_c20_high}}
  {spare_c20_or2 OR2x2_ASAP7_75t_R 24084 90180 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_buf2 BUFx2_ASAP7_75t_R 24354 88020 N {A spare_c20_high}}
  {spare_c20_inv1 INVx1_ASAP7_75t_R 25650 88290 FS {A spare_c20_high}}
  {spare_c20_tiehi TIEHIx1_ASAP7_75t_R 26136 88560 N {H spare_c20_high}}
  {spare_c20_tielo TIELOx1_ASAP7_75t_R 26136 89100 N {L spare_c20_low}}
  {spare_c21_dff0 SDFHx1_ASAP7_75t_R 47574 91260 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_dff1 SDFHx1_ASAP7_75t_R 47574 92070 FS {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_icg ICGx1_ASAP7_75t_R 47736 92340 N {CLK spare_c21_low ENA spare_c21_low SE spare_c21_low}}
  {spare_c21_xor2 XOR2x1_ASAP7_75t_R 48060 92610 FS {A spare_c21_low B spare_c21_low}}
  {spare_c21_xnor2 XNOR2x1_ASAP7_75t_R 47952 92880 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_ao22 AO22x1_ASAP7_75t_R 48384 90990 FS {A1 spare_c21_low A2 spare_c21_low B1 spare_c21_low B2 spare_c21_low}}
  {spare_c21_aoi21 AOI21x1_ASAP7_75t_R 48492 90720 N {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_oai21 OAI21x1_ASAP7_75t_R 47790 90450 FS {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_buf4 BUFx4_ASAP7_75t_R 48546 91800 N {A spare_c21_high}}
  {spare_c21_inv4 INVx4_ASAP7_75t_R 48006 90180 N {A spare_c21_high}}
  {spare_c21_nand2 NAND2x1_ASAP7_75t_R 48546 90450 FS {A spare_c21_high B spare_c21_high}}
  {spare_c21_nor2 NOR2x1_ASAP7_75t_R 46764 91260 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_and2 AND2x2_ASAP7_75t_R 47250 92070 FS {A spare_c21_high B spare_c21_high}}
  {spare_c21_or2 OR2x2_ASAP7_75t_R 46818 90720 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_buf2 BUFx2_ASAP7_75t_R 48006 89910 FS {A spare_c21_high}}
  {spare_c21_inv1 INVx1_ASAP7_75t_R 47412 91260 N {A spare_c21_high}}
  {spare_c21_tiehi TIEHIx1_ASAP7_75t_R 48654 90180 N {H spare_c21_high}}
  {spare_c21_tielo TIELOx1_ASAP7_75t_R 48708 92340 N {L spare_c21_low}}
  {spare_c22_dff0 SDFHx1_ASAP7_75t_R 11934 103680 N {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_dff1 SDFHx1_ASAP7_75t_R 11394 103950 FS {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_icg ICGx1_ASAP7_75t_R 12366 104220 N {CLK spare_c22_low ENA spare_c22_low SE spare_c22_low}}
  {spare_c22_xor2 XOR2x1_ASAP7_75t_R 11880 103140 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_xnor2 XNOR2x1_ASAP7_75t_R 13068 103950 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_ao22 AO22x1_ASAP7_75t_R 11448 103680 N {A1 spare_c22_low A2 spare_c22_low B1 spare_c22_low B2 spare_c22_low}}
  {spare_c22_aoi21 AOI21x1_ASAP7_75t_R 12204 104490 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_oai21 OAI21x1_ASAP7_75t_R 13176 103410 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_buf4 BUFx4_ASAP7_75t_R 12960 103140 N {A spare_c22_high}}
  {spare_c22_inv4 INVx4_ASAP7_75t_R 12420 102600 N {A spare_c22_high}}
  {spare_c22_nand2 NAND2x1_ASAP7_75t_R 11880 104490 FS {A spare_c22_high B spare_c22_high}}
  {spare_c22_nor2 NOR2x1_ASAP7_75t_R 12420 102330 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_and2 AND2x2_ASAP7_75t_R 12744 102600 N {A spare_c22_high B spare_c22_high}}
  {spare_c22_or2 OR2x2_ASAP7_75t_R 11556 103140 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_buf2 BUFx2_ASAP7_75t_R 13338 103140 N {A spare_c22_high}}
  {spare_c22_inv1 INVx1_ASAP7_75t_R 13608 103410 FS {A spare_c22_high}}
  {spare_c22_tiehi TIEHIx1_ASAP7_75t_R 11124 103680 N {H spare_c22_high}}
  {spare_c22_tielo TIELOx1_ASAP7_75t_R 13122 102870 FS {L spare_c22_low}}
  {spare_c23_dff0 SDFHx1_ASAP7_75t_R 36396 103680 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_dff1 SDFHx1_ASAP7_75t_R 36396 104220 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_icg ICGx1_ASAP7_75t_R 36612 102600 N {CLK spare_c23_low ENA spare_c23_low SE spare_c23_low}}
  {spare_c23_xor2 XOR2x1_ASAP7_75t_R 35748 103680 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_xnor2 XNOR2x1_ASAP7_75t_R 36720 105030 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_ao22 AO22x1_ASAP7_75t_R 37206 103410 FS {A1 spare_c23_low A2 spare_c23_low B1 spare_c23_low B2 spare_c23_low}}
  {spare_c23_aoi21 AOI21x1_ASAP7_75t_R 36342 104490 FS {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_oai21 OAI21x1_ASAP7_75t_R 35964 104220 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_buf4 BUFx4_ASAP7_75t_R 37746 104220 N {A spare_c23_high}}
  {spare_c23_inv4 INVx4_ASAP7_75t_R 37044 104760 N {A spare_c23_high}}
  {spare_c23_nand2 NAND2x1_ASAP7_75t_R 37368 104490 FS {A spare_c23_high B spare_c23_high}}
  {spare_c23_nor2 NOR2x1_ASAP7_75t_R 35424 103680 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_and2 AND2x2_ASAP7_75t_R 35694 103950 FS {A spare_c23_high B spare_c23_high}}
  {spare_c23_or2 OR2x2_ASAP7_75t_R 38124 103410 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_buf2 BUFx2_ASAP7_75t_R 36450 104760 N {A spare_c23_high}}
  {spare_c23_inv1 INVx1_ASAP7_75t_R 37368 103950 FS {A spare_c23_high}}
  {spare_c23_tiehi TIEHIx1_ASAP7_75t_R 35694 103410 FS {H spare_c23_high}}
  {spare_c23_tielo TIELOx1_ASAP7_75t_R 36180 104490 FS {L spare_c23_low}}
  {spare_c24_dff0 SDFHx1_ASAP7_75t_R 1188 119070 FS {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_dff1 SDFHx1_ASAP7_75t_R 1188 119880 N {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_icg ICGx1_ASAP7_75t_R 1404 120150 FS {CLK spare_c24_low ENA spare_c24_low SE spare_c24_low}}
  {spare_c24_xor2 XOR2x1_ASAP7_75t_R 1458 119340 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_xnor2 XNOR2x1_ASAP7_75t_R 2538 119070 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_ao22 AO22x1_ASAP7_75t_R 1188 118800 N {A1 spare_c24_low A2 spare_c24_low B1 spare_c24_low B2 spare_c24_low}}
  {spare_c24_aoi21 AOI21x1_ASAP7_75t_R 1350 118530 FS {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_oai21 OAI21x1_ASAP7_75t_R 1350 119610 FS {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_buf4 BUFx4_ASAP7_75t_R 1944 119610 FS {A spare_c24_high}}
  {spare_c24_inv4 INVx4_ASAP7_75t_R 1188 118260 N {A spare_c24_high}}
  {spare_c24_nand2 NAND2x1_ASAP7_75t_R 1728 120420 N {A spare_c24_high B spare_c24_high}}
  {spare_c24_nor2 NOR2x1_ASAP7_75t_R 2538 119880 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_and2 AND2x2_ASAP7_75t_R 1728 120690 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_or2 OR2x2_ASAP7_75t_R 1404 120420 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_buf2 BUFx2_ASAP7_75t_R 1188 119340 N {A spare_c24_high}}
  {spare_c24_inv1 INVx1_ASAP7_75t_R 2106 118530 FS {A spare_c24_high}}
  {spare_c24_tiehi TIEHIx1_ASAP7_75t_R 1188 118530 FS {H spare_c24_high}}
  {spare_c24_tielo TIELOx1_ASAP7_75t_R 1188 119610 FS {L spare_c24_low}}
  {spare_c25_dff0 SDFHx1_ASAP7_75t_R 25002 118530 FS {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_dff1 SDFHx1_ASAP7_75t_R 24678 119880 N {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_icg ICGx1_ASAP7_75t_R 25596 119610 FS {CLK spare_c25_low ENA spare_c25_low SE spare_c25_low}}
  {spare_c25_xor2 XOR2x1_ASAP7_75t_R 26352 118530 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_xnor2 XNOR2x1_ASAP7_75t_R 24030 118530 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_ao22 AO22x1_ASAP7_75t_R 25488 118800 N {A1 spare_c25_low A2 spare_c25_low B1 spare_c25_low B2 spare_c25_low}}
  {spare_c25_aoi21 AOI21x1_ASAP7_75t_R 25488 119340 N {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_oai21 OAI21x1_ASAP7_75t_R 26136 118800 N {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_buf4 BUFx4_ASAP7_75t_R 25488 120150 FS {A spare_c25_high}}
  {spare_c25_inv4 INVx4_ASAP7_75t_R 25704 117720 N {A spare_c25_high}}
  {spare_c25_nand2 NAND2x1_ASAP7_75t_R 24084 119070 FS {A spare_c25_high B spare_c25_high}}
  {spare_c25_nor2 NOR2x1_ASAP7_75t_R 26136 119880 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_and2 AND2x2_ASAP7_75t_R 23814 118800 N {A spare_c25_high B spare_c25_high}}
  {spare_c25_or2 OR2x2_ASAP7_75t_R 25164 120150 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_buf2 BUFx2_ASAP7_75t_R 27000 118530 FS {A spare_c25_high}}
  {spare_c25_inv1 INVx1_ASAP7_75t_R 25866 118260 N {A spare_c25_high}}
  {spare_c25_tiehi TIEHIx1_ASAP7_75t_R 26136 118260 N {H spare_c25_high}}
  {spare_c25_tielo TIELOx1_ASAP7_75t_R 25272 117180 N {L spare_c25_low}}
  {spare_c26_dff0 SDFHx1_ASAP7_75t_R 47574 116640 N {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_dff1 SDFHx1_ASAP7_75t_R 47574 116100 N {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_icg ICGx1_ASAP7_75t_R 46710 117180 N {CLK spare_c26_low ENA spare_c26_low SE spare_c26_low}}
  {spare_c26_xor2 XOR2x1_ASAP7_75t_R 48276 117180 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_xnor2 XNOR2x1_ASAP7_75t_R 47196 116910 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_ao22 AO22x1_ASAP7_75t_R 48330 116910 FS {A1 spare_c26_low A2 spare_c26_low B1 spare_c26_low B2 spare_c26_low}}
  {spare_c26_aoi21 AOI21x1_ASAP7_75t_R 48438 116370 FS {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_oai21 OAI21x1_ASAP7_75t_R 47142 116640 N {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_buf4 BUFx4_ASAP7_75t_R 48330 117450 FS {A spare_c26_high}}
  {spare_c26_inv4 INVx4_ASAP7_75t_R 48168 117720 N {A spare_c26_high}}
  {spare_c26_nand2 NAND2x1_ASAP7_75t_R 47250 116100 N {A spare_c26_high B spare_c26_high}}
  {spare_c26_nor2 NOR2x1_ASAP7_75t_R 48384 115560 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_and2 AND2x2_ASAP7_75t_R 48492 117720 N {A spare_c26_high B spare_c26_high}}
  {spare_c26_or2 OR2x2_ASAP7_75t_R 47628 115560 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_buf2 BUFx2_ASAP7_75t_R 48330 117990 FS {A spare_c26_high}}
  {spare_c26_inv1 INVx1_ASAP7_75t_R 48708 115830 FS {A spare_c26_high}}
  {spare_c26_tiehi TIEHIx1_ASAP7_75t_R 48708 117450 FS {H spare_c26_high}}
  {spare_c26_tielo TIELOx1_ASAP7_75t_R 46926 116370 FS {L spare_c26_low}}
  {spare_c27_dff0 SDFHx1_ASAP7_75t_R 12528 133380 N {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_dff1 SDFHx1_ASAP7_75t_R 12690 132570 FS {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_icg ICGx1_ASAP7_75t_R 12852 134190 FS {CLK spare_c27_low ENA spare_c27_low SE spare_c27_low}}
  {spare_c27_xor2 XOR2x1_ASAP7_75t_R 12636 133650 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_xnor2 XNOR2x1_ASAP7_75t_R 13176 132840 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_ao22 AO22x1_ASAP7_75t_R 13176 133110 FS {A1 spare_c27_low A2 spare_c27_low B1 spare_c27_low B2 spare_c27_low}}
  {spare_c27_aoi21 AOI21x1_ASAP7_75t_R 12852 133920 N {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_oai21 OAI21x1_ASAP7_75t_R 13824 132840 N {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_buf4 BUFx4_ASAP7_75t_R 13068 134730 FS {A spare_c27_high}}
  {spare_c27_inv4 INVx4_ASAP7_75t_R 13878 133380 N {A spare_c27_high}}
  {spare_c27_nand2 NAND2x1_ASAP7_75t_R 14202 133110 FS {A spare_c27_high B spare_c27_high}}
  {spare_c27_nor2 NOR2x1_ASAP7_75t_R 13176 132030 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_and2 AND2x2_ASAP7_75t_R 14634 133380 N {A spare_c27_high B spare_c27_high}}
  {spare_c27_or2 OR2x2_ASAP7_75t_R 13824 134190 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_buf2 BUFx2_ASAP7_75t_R 13014 134460 N {A spare_c27_high}}
  {spare_c27_inv1 INVx1_ASAP7_75t_R 12690 133920 N {A spare_c27_high}}
  {spare_c27_tiehi TIEHIx1_ASAP7_75t_R 13014 132300 N {H spare_c27_high}}
  {spare_c27_tielo TIELOx1_ASAP7_75t_R 13122 131760 N {L spare_c27_low}}
  {spare_c28_dff0 SDFHx1_ASAP7_75t_R 36396 133650 FS {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_dff1 SDFHx1_ASAP7_75t_R 36396 133920 N {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_icg ICGx1_ASAP7_75t_R 36612 133380 N {CLK spare_c28_low ENA spare_c28_low SE spare_c28_low}}
  {spare_c28_xor2 XOR2x1_ASAP7_75t_R 37746 133650 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_xnor2 XNOR2x1_ASAP7_75t_R 36450 134460 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_ao22 AO22x1_ASAP7_75t_R 35910 133650 FS {A1 spare_c28_low A2 spare_c28_low B1 spare_c28_low B2 spare_c28_low}}
  {spare_c28_aoi21 AOI21x1_ASAP7_75t_R 37206 134190 FS {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_oai21 OAI21x1_ASAP7_75t_R 37746 133920 N {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_buf4 BUFx4_ASAP7_75t_R 36828 134730 FS {A spare_c28_high}}
  {spare_c28_inv4 INVx4_ASAP7_75t_R 37206 132840 N {A spare_c28_high}}
  {spare_c28_nand2 NAND2x1_ASAP7_75t_R 36720 132570 FS {A spare_c28_high B spare_c28_high}}
  {spare_c28_nor2 NOR2x1_ASAP7_75t_R 36072 133110 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_and2 AND2x2_ASAP7_75t_R 36504 134730 FS {A spare_c28_high B spare_c28_high}}
  {spare_c28_or2 OR2x2_ASAP7_75t_R 38394 133650 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_buf2 BUFx2_ASAP7_75t_R 36126 133920 N {A spare_c28_high}}
  {spare_c28_inv1 INVx1_ASAP7_75t_R 37530 132840 N {A spare_c28_high}}
  {spare_c28_tiehi TIEHIx1_ASAP7_75t_R 38178 133920 N {H spare_c28_high}}
  {spare_c28_tielo TIELOx1_ASAP7_75t_R 36288 134460 N {L spare_c28_low}}
  {spare_c29_dff0 SDFHx1_ASAP7_75t_R 1188 145800 N {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_dff1 SDFHx1_ASAP7_75t_R 1188 145530 FS {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_icg ICGx1_ASAP7_75t_R 1404 145260 N {CLK spare_c29_low ENA spare_c29_low SE spare_c29_low}}
  {spare_c29_xor2 XOR2x1_ASAP7_75t_R 1404 146070 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_xnor2 XNOR2x1_ASAP7_75t_R 1512 146340 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_ao22 AO22x1_ASAP7_75t_R 1620 144990 FS {A1 spare_c29_low A2 spare_c29_low B1 spare_c29_low B2 spare_c29_low}}
  {spare_c29_aoi21 AOI21x1_ASAP7_75t_R 1674 144720 N {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_oai21 OAI21x1_ASAP7_75t_R 1296 146610 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_buf4 BUFx4_ASAP7_75t_R 2538 145530 FS {A spare_c29_high}}
  {spare_c29_inv4 INVx4_ASAP7_75t_R 1188 146340 N {A spare_c29_high}}
  {spare_c29_nand2 NAND2x1_ASAP7_75t_R 2106 144990 FS {A spare_c29_high B spare_c29_high}}
  {spare_c29_nor2 NOR2x1_ASAP7_75t_R 1296 144990 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_and2 AND2x2_ASAP7_75t_R 1512 146880 N {A spare_c29_high B spare_c29_high}}
  {spare_c29_or2 OR2x2_ASAP7_75t_R 2970 145800 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_buf2 BUFx2_ASAP7_75t_R 1728 147150 FS {A spare_c29_high}}
  {spare_c29_inv1 INVx1_ASAP7_75t_R 1242 146070 FS {A spare_c29_high}}
  {spare_c29_tiehi TIEHIx1_ASAP7_75t_R 1242 145260 N {H spare_c29_high}}
  {spare_c29_tielo TIELOx1_ASAP7_75t_R 1512 144720 N {L spare_c29_low}}
  {spare_c30_dff0 SDFHx1_ASAP7_75t_R 24354 146610 FS {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_dff1 SDFHx1_ASAP7_75t_R 24354 145530 FS {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_icg ICGx1_ASAP7_75t_R 24300 147690 FS {CLK spare_c30_low ENA spare_c30_low SE spare_c30_low}}
  {spare_c30_xor2 XOR2x1_ASAP7_75t_R 24354 146070 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_xnor2 XNOR2x1_ASAP7_75t_R 24030 146880 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_ao22 AO22x1_ASAP7_75t_R 24786 147150 FS {A1 spare_c30_low A2 spare_c30_low B1 spare_c30_low B2 spare_c30_low}}
  {spare_c30_aoi21 AOI21x1_ASAP7_75t_R 25488 146340 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_oai21 OAI21x1_ASAP7_75t_R 24030 147150 FS {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_buf4 BUFx4_ASAP7_75t_R 23760 146340 N {A spare_c30_high}}
  {spare_c30_inv4 INVx4_ASAP7_75t_R 25326 146070 FS {A spare_c30_high}}
  {spare_c30_nand2 NAND2x1_ASAP7_75t_R 25434 145800 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_nor2 NOR2x1_ASAP7_75t_R 23436 146610 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_and2 AND2x2_ASAP7_75t_R 25542 147420 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_or2 OR2x2_ASAP7_75t_R 26136 146340 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_buf2 BUFx2_ASAP7_75t_R 24084 146610 FS {A spare_c30_high}}
  {spare_c30_inv1 INVx1_ASAP7_75t_R 25704 146610 FS {A spare_c30_high}}
  {spare_c30_tiehi TIEHIx1_ASAP7_75t_R 25974 146070 FS {H spare_c30_high}}
  {spare_c30_tielo TIELOx1_ASAP7_75t_R 25758 145800 N {L spare_c30_low}}
  {spare_c31_dff0 SDFHx1_ASAP7_75t_R 47574 148230 FS {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_dff1 SDFHx1_ASAP7_75t_R 47574 148500 N {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_icg ICGx1_ASAP7_75t_R 47736 147420 N {CLK spare_c31_low ENA spare_c31_low SE spare_c31_low}}
  {spare_c31_xor2 XOR2x1_ASAP7_75t_R 46926 148500 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_xnor2 XNOR2x1_ASAP7_75t_R 47682 149310 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_ao22 AO22x1_ASAP7_75t_R 47088 148230 FS {A1 spare_c31_low A2 spare_c31_low B1 spare_c31_low B2 spare_c31_low}}
  {spare_c31_aoi21 AOI21x1_ASAP7_75t_R 48492 147690 FS {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_oai21 OAI21x1_ASAP7_75t_R 48492 147150 FS {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_buf4 BUFx4_ASAP7_75t_R 47088 148770 FS {A spare_c31_high}}
  {spare_c31_inv4 INVx4_ASAP7_75t_R 48600 147960 N {A spare_c31_high}}
  {spare_c31_nand2 NAND2x1_ASAP7_75t_R 48060 146610 FS {A spare_c31_high B spare_c31_high}}
  {spare_c31_nor2 NOR2x1_ASAP7_75t_R 47952 149850 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_and2 AND2x2_ASAP7_75t_R 46602 148500 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_or2 OR2x2_ASAP7_75t_R 46818 147690 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_buf2 BUFx2_ASAP7_75t_R 48546 146880 N {A spare_c31_high}}
  {spare_c31_inv1 INVx1_ASAP7_75t_R 48708 147420 N {A spare_c31_high}}
  {spare_c31_tiehi TIEHIx1_ASAP7_75t_R 48762 149310 FS {H spare_c31_high}}
  {spare_c31_tielo TIELOx1_ASAP7_75t_R 47520 149310 FS {L spare_c31_low}}
  {spare_c32_dff0 SDFHx1_ASAP7_75t_R 11934 162000 N {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_dff1 SDFHx1_ASAP7_75t_R 11070 161460 N {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_icg ICGx1_ASAP7_75t_R 12474 161730 FS {CLK spare_c32_low ENA spare_c32_low SE spare_c32_low}}
  {spare_c32_xor2 XOR2x1_ASAP7_75t_R 12420 162810 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_xnor2 XNOR2x1_ASAP7_75t_R 12744 161460 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_ao22 AO22x1_ASAP7_75t_R 12636 161190 FS {A1 spare_c32_low A2 spare_c32_low B1 spare_c32_low B2 spare_c32_low}}
  {spare_c32_aoi21 AOI21x1_ASAP7_75t_R 11556 161730 FS {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_oai21 OAI21x1_ASAP7_75t_R 12042 161190 FS {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_buf4 BUFx4_ASAP7_75t_R 12906 162540 N {A spare_c32_high}}
  {spare_c32_inv4 INVx4_ASAP7_75t_R 12420 160650 FS {A spare_c32_high}}
  {spare_c32_nand2 NAND2x1_ASAP7_75t_R 13068 162810 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_nor2 NOR2x1_ASAP7_75t_R 13608 162270 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_and2 AND2x2_ASAP7_75t_R 11718 161190 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_or2 OR2x2_ASAP7_75t_R 13122 161190 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_buf2 BUFx2_ASAP7_75t_R 13446 161730 FS {A spare_c32_high}}
  {spare_c32_inv1 INVx1_ASAP7_75t_R 11772 162000 N {A spare_c32_high}}
  {spare_c32_tiehi TIEHIx1_ASAP7_75t_R 11880 162540 N {H spare_c32_high}}
  {spare_c32_tielo TIELOx1_ASAP7_75t_R 11934 162810 FS {L spare_c32_low}}
  {spare_c33_dff0 SDFHx1_ASAP7_75t_R 36396 162000 N {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_dff1 SDFHx1_ASAP7_75t_R 36072 161190 FS {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_icg ICGx1_ASAP7_75t_R 35424 162000 N {CLK spare_c33_low ENA spare_c33_low SE spare_c33_low}}
  {spare_c33_xor2 XOR2x1_ASAP7_75t_R 36720 163080 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_xnor2 XNOR2x1_ASAP7_75t_R 35964 162540 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_ao22 AO22x1_ASAP7_75t_R 37044 160920 N {A1 spare_c33_low A2 spare_c33_low B1 spare_c33_low B2 spare_c33_low}}
  {spare_c33_aoi21 AOI21x1_ASAP7_75t_R 36666 160650 FS {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_oai21 OAI21x1_ASAP7_75t_R 37368 163080 N {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_buf4 BUFx4_ASAP7_75t_R 37746 162000 N {A spare_c33_high}}
  {spare_c33_inv4 INVx4_ASAP7_75t_R 37746 161190 FS {A spare_c33_high}}
  {spare_c33_nand2 NAND2x1_ASAP7_75t_R 37530 160920 N {A spare_c33_high B spare_c33_high}}
  {spare_c33_nor2 NOR2x1_ASAP7_75t_R 35640 162540 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_and2 AND2x2_ASAP7_75t_R 35100 162000 N {A spare_c33_high B spare_c33_high}}
  {spare_c33_or2 OR2x2_ASAP7_75t_R 38772 162000 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_buf2 BUFx2_ASAP7_75t_R 36558 161460 N {A spare_c33_high}}
  {spare_c33_inv1 INVx1_ASAP7_75t_R 36936 161730 FS {A spare_c33_high}}
  {spare_c33_tiehi TIEHIx1_ASAP7_75t_R 36774 162810 FS {H spare_c33_high}}
  {spare_c33_tielo TIELOx1_ASAP7_75t_R 37260 162810 FS {L spare_c33_low}}
  {spare_c34_dff0 SDFHx1_ASAP7_75t_R 4104 176850 FS {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_dff1 SDFHx1_ASAP7_75t_R 5292 175500 N {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_icg ICGx1_ASAP7_75t_R 4860 176040 N {CLK spare_c34_low ENA spare_c34_low SE spare_c34_low}}
  {spare_c34_xor2 XOR2x1_ASAP7_75t_R 5022 175770 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_xnor2 XNOR2x1_ASAP7_75t_R 6480 176310 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_ao22 AO22x1_ASAP7_75t_R 4536 176580 N {A1 spare_c34_low A2 spare_c34_low B1 spare_c34_low B2 spare_c34_low}}
  {spare_c34_aoi21 AOI21x1_ASAP7_75t_R 4428 175770 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_oai21 OAI21x1_ASAP7_75t_R 3996 176040 N {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_buf4 BUFx4_ASAP7_75t_R 5454 176850 FS {A spare_c34_high}}
  {spare_c34_inv4 INVx4_ASAP7_75t_R 5346 176310 FS {A spare_c34_high}}
  {spare_c34_nand2 NAND2x1_ASAP7_75t_R 3510 176040 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_nor2 NOR2x1_ASAP7_75t_R 5670 175770 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_and2 AND2x2_ASAP7_75t_R 6696 176580 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_or2 OR2x2_ASAP7_75t_R 3942 174960 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_buf2 BUFx2_ASAP7_75t_R 4536 176310 FS {A spare_c34_high}}
  {spare_c34_inv1 INVx1_ASAP7_75t_R 5940 176310 FS {A spare_c34_high}}
  {spare_c34_tiehi TIEHIx1_ASAP7_75t_R 5832 176040 N {H spare_c34_high}}
  {spare_c34_tielo TIELOx1_ASAP7_75t_R 6264 176040 N {L spare_c34_low}}
  {spare_c35_dff0 SDFHx1_ASAP7_75t_R 24354 176580 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_dff1 SDFHx1_ASAP7_75t_R 24354 176040 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_icg ICGx1_ASAP7_75t_R 24354 176850 FS {CLK spare_c35_low ENA spare_c35_low SE spare_c35_low}}
  {spare_c35_xor2 XOR2x1_ASAP7_75t_R 24840 176310 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_xnor2 XNOR2x1_ASAP7_75t_R 24732 175770 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_ao22 AO22x1_ASAP7_75t_R 23868 176580 N {A1 spare_c35_low A2 spare_c35_low B1 spare_c35_low B2 spare_c35_low}}
  {spare_c35_aoi21 AOI21x1_ASAP7_75t_R 24138 176310 FS {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_oai21 OAI21x1_ASAP7_75t_R 25488 176310 FS {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_buf4 BUFx4_ASAP7_75t_R 25596 176850 FS {A spare_c35_high}}
  {spare_c35_inv4 INVx4_ASAP7_75t_R 25704 176580 N {A spare_c35_high}}
  {spare_c35_nand2 NAND2x1_ASAP7_75t_R 24030 176850 FS {A spare_c35_high B spare_c35_high}}
  {spare_c35_nor2 NOR2x1_ASAP7_75t_R 24408 175770 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_and2 AND2x2_ASAP7_75t_R 23544 176580 N {A spare_c35_high B spare_c35_high}}
  {spare_c35_or2 OR2x2_ASAP7_75t_R 26136 176580 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_buf2 BUFx2_ASAP7_75t_R 23868 176310 FS {A spare_c35_high}}
  {spare_c35_inv1 INVx1_ASAP7_75t_R 25380 175770 FS {A spare_c35_high}}
  {spare_c35_tiehi TIEHIx1_ASAP7_75t_R 25920 176310 FS {H spare_c35_high}}
  {spare_c35_tielo TIELOx1_ASAP7_75t_R 24192 176040 N {L spare_c35_low}}
  {spare_c36_dff0 SDFHx1_ASAP7_75t_R 47574 176310 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_dff1 SDFHx1_ASAP7_75t_R 47142 175230 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_icg ICGx1_ASAP7_75t_R 47736 173340 N {CLK spare_c36_low ENA spare_c36_low SE spare_c36_low}}
  {spare_c36_xor2 XOR2x1_ASAP7_75t_R 47790 176040 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_xnor2 XNOR2x1_ASAP7_75t_R 46386 176850 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_ao22 AO22x1_ASAP7_75t_R 47088 176310 FS {A1 spare_c36_low A2 spare_c36_low B1 spare_c36_low B2 spare_c36_low}}
  {spare_c36_aoi21 AOI21x1_ASAP7_75t_R 48492 176580 N {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_oai21 OAI21x1_ASAP7_75t_R 48384 176850 FS {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_buf4 BUFx4_ASAP7_75t_R 48492 175500 N {A spare_c36_high}}
  {spare_c36_inv4 INVx4_ASAP7_75t_R 48600 176040 N {A spare_c36_high}}
  {spare_c36_nand2 NAND2x1_ASAP7_75t_R 47304 176040 N {A spare_c36_high B spare_c36_high}}
  {spare_c36_nor2 NOR2x1_ASAP7_75t_R 46548 176040 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_and2 AND2x2_ASAP7_75t_R 47682 174690 FS {A spare_c36_high B spare_c36_high}}
  {spare_c36_or2 OR2x2_ASAP7_75t_R 47034 174960 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_buf2 BUFx2_ASAP7_75t_R 47682 176580 N {A spare_c36_high}}
  {spare_c36_inv1 INVx1_ASAP7_75t_R 47898 175500 N {A spare_c36_high}}
  {spare_c36_tiehi TIEHIx1_ASAP7_75t_R 48654 175230 FS {H spare_c36_high}}
  {spare_c36_tielo TIELOx1_ASAP7_75t_R 48654 174690 FS {L spare_c36_low}}
}
