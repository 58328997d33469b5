# Spare cells of bcr_lane
# Written by scripts/spare_plan.py from the start layout of bcr_lane; make spare-plan writes it again

# cluster, target x y, threshold flavour, kind, moved from the target (um)
set spare_clusters {
  {c00 13.302 124.000 SL {tight tracking} 1.89}
  {c01 28.823 80.526 SL {tight tracking} 0.82}
  {c02 35.543 121.429 SL {tight tracking} 0.99}
  {c03 26.705 161.471 SL {tight tracking} 2.62}
  {c04 1.080 1.080 R {lattice} 1.89}
  {c05 25.056 1.080 R {lattice} 11.28}
  {c06 49.032 1.080 R {lattice} 1.88}
  {c07 13.068 15.750 R {lattice} 2.64}
  {c08 37.044 15.750 R {lattice} 0.25}
  {c09 1.080 30.420 R {lattice} 1.71}
  {c10 25.056 30.420 R {lattice} 0.86}
  {c11 49.032 30.420 R {lattice} 1.75}
  {c12 13.068 45.090 R {lattice} 0.27}
  {c13 37.044 45.090 R {lattice} 0.22}
  {c14 1.080 59.760 R {lattice} 0.90}
  {c15 25.056 59.760 R {lattice} 0.88}
  {c16 49.032 59.760 R {lattice} 1.32}
  {c17 13.068 74.430 R {lattice} 1.92}
  {c18 37.044 74.430 R {lattice} 0.18}
  {c19 1.080 89.100 R {lattice} 0.96}
  {c20 25.056 89.100 R {lattice} 1.82}
  {c21 49.032 89.100 R {lattice} 2.10}
  {c22 13.068 103.770 R {lattice} 1.31}
  {c23 37.044 103.770 R {lattice} 1.90}
  {c24 1.080 118.440 R {lattice} 2.71}
  {c25 25.056 118.440 R {lattice} 2.00}
  {c26 49.032 118.440 R {lattice} 1.24}
  {c27 13.068 133.110 R {lattice} 0.71}
  {c28 37.044 133.110 R {lattice} 0.79}
  {c29 1.080 147.780 R {lattice} 3.92}
  {c30 25.056 147.780 R {lattice} 0.72}
  {c31 49.032 147.780 R {lattice} 2.98}
  {c32 13.068 162.450 R {lattice} 1.73}
  {c33 37.044 162.450 R {lattice} 0.64}
  {c34 1.080 177.120 R {lattice} 2.14}
  {c35 25.056 177.120 R {lattice} 1.94}
  {c36 49.032 177.120 R {lattice} 2.75}
  {c37 32.022 3.645 R {reach} 1.73}
}

# name, master, origin x y (database units), orientation, tie net of each input
set spare_cells {
  {spare_c00_dff0 SDFHx1_ASAP7_75t_SL 11124 123930 FS {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_dff1 SDFHx1_ASAP7_75t_SL 11124 124200 N {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_icg ICGx1_ASAP7_75t_SL 11178 124470 FS {CLK spare_c00_low ENA spare_c00_low SE spare_c00_low}}
  {spare_c00_xor2 XOR2x1_ASAP7_75t_SL 11178 123390 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_xnor2 XNOR2x1_ASAP7_75t_SL 11394 123120 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_ao22 AO22x1_ASAP7_75t_SL 12258 123660 N {A1 spare_c00_low A2 spare_c00_low B1 spare_c00_low B2 spare_c00_low}}
  {spare_c00_aoi21 AOI21x1_ASAP7_75t_SL 11610 122850 FS {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_oai21 OAI21x1_ASAP7_75t_SL 10692 124200 N {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_buf4 BUFx4_ASAP7_75t_SL 10746 123930 FS {A spare_c00_high}}
  {spare_c00_inv4 INVx4_ASAP7_75t_SL 10854 123390 FS {A spare_c00_high}}
  {spare_c00_nand2 NAND2x1_ASAP7_75t_SL 11070 123120 N {A spare_c00_high B spare_c00_high}}
  {spare_c00_nor2 NOR2x1_ASAP7_75t_SL 11664 122580 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_and2 AND2x2_ASAP7_75t_SL 12744 123660 N {A spare_c00_high B spare_c00_high}}
  {spare_c00_or2 OR2x2_ASAP7_75t_SL 11286 122850 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_buf2 BUFx2_ASAP7_75t_SL 10422 124200 N {A spare_c00_high}}
  {spare_c00_inv1 INVx1_ASAP7_75t_SL 11016 124470 FS {A spare_c00_high}}
  {spare_c00_tiehi TIEHIx1_ASAP7_75t_SL 12042 122850 FS {H spare_c00_high}}
  {spare_c00_tielo TIELOx1_ASAP7_75t_SL 12096 125010 FS {L spare_c00_low}}
  {spare_c01_dff0 SDFHx1_ASAP7_75t_SL 28134 79650 FS {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_dff1 SDFHx1_ASAP7_75t_SL 28134 78840 N {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_icg ICGx1_ASAP7_75t_SL 27486 79920 N {CLK spare_c01_low ENA spare_c01_low SE spare_c01_low}}
  {spare_c01_xor2 XOR2x1_ASAP7_75t_SL 28836 79110 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_xnor2 XNOR2x1_ASAP7_75t_SL 28512 78570 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_ao22 AO22x1_ASAP7_75t_SL 28998 79380 N {A1 spare_c01_low A2 spare_c01_low B1 spare_c01_low B2 spare_c01_low}}
  {spare_c01_aoi21 AOI21x1_ASAP7_75t_SL 28620 80730 FS {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_oai21 OAI21x1_ASAP7_75t_SL 27162 79650 FS {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_buf4 BUFx4_ASAP7_75t_SL 29268 80460 N {A spare_c01_high}}
  {spare_c01_inv4 INVx4_ASAP7_75t_SL 29052 80730 FS {A spare_c01_high}}
  {spare_c01_nand2 NAND2x1_ASAP7_75t_SL 28188 78570 FS {A spare_c01_high B spare_c01_high}}
  {spare_c01_nor2 NOR2x1_ASAP7_75t_SL 29160 78570 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_and2 AND2x2_ASAP7_75t_SL 29484 78840 N {A spare_c01_high B spare_c01_high}}
  {spare_c01_or2 OR2x2_ASAP7_75t_SL 29376 80730 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_buf2 BUFx2_ASAP7_75t_SL 28242 79110 FS {A spare_c01_high}}
  {spare_c01_inv1 INVx1_ASAP7_75t_SL 28782 79920 N {A spare_c01_high}}
  {spare_c01_tiehi TIEHIx1_ASAP7_75t_SL 27972 79650 FS {H spare_c01_high}}
  {spare_c01_tielo TIELOx1_ASAP7_75t_SL 29268 80190 FS {L spare_c01_low}}
  {spare_c02_dff0 SDFHx1_ASAP7_75t_SL 34884 120150 FS {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_dff1 SDFHx1_ASAP7_75t_SL 36018 119340 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_icg ICGx1_ASAP7_75t_SL 34722 120420 N {CLK spare_c02_low ENA spare_c02_low SE spare_c02_low}}
  {spare_c02_xor2 XOR2x1_ASAP7_75t_SL 35208 120690 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_xnor2 XNOR2x1_ASAP7_75t_SL 34776 120960 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_ao22 AO22x1_ASAP7_75t_SL 34722 120690 FS {A1 spare_c02_low A2 spare_c02_low B1 spare_c02_low B2 spare_c02_low}}
  {spare_c02_aoi21 AOI21x1_ASAP7_75t_SL 36504 120150 FS {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_oai21 OAI21x1_ASAP7_75t_SL 35532 121500 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_buf4 BUFx4_ASAP7_75t_SL 35478 119880 N {A spare_c02_high}}
  {spare_c02_inv4 INVx4_ASAP7_75t_SL 35532 119070 FS {A spare_c02_high}}
  {spare_c02_nand2 NAND2x1_ASAP7_75t_SL 34398 120420 N {A spare_c02_high B spare_c02_high}}
  {spare_c02_nor2 NOR2x1_ASAP7_75t_SL 36936 120150 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_and2 AND2x2_ASAP7_75t_SL 34452 120960 N {A spare_c02_high B spare_c02_high}}
  {spare_c02_or2 OR2x2_ASAP7_75t_SL 34938 121500 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_buf2 BUFx2_ASAP7_75t_SL 35532 119610 FS {A spare_c02_high}}
  {spare_c02_inv1 INVx1_ASAP7_75t_SL 35532 119340 N {A spare_c02_high}}
  {spare_c02_tiehi TIEHIx1_ASAP7_75t_SL 36234 121230 FS {H spare_c02_high}}
  {spare_c02_tielo TIELOx1_ASAP7_75t_SL 35964 121500 N {L spare_c02_low}}
  {spare_c03_dff0 SDFHx1_ASAP7_75t_SL 24516 160650 FS {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_dff1 SDFHx1_ASAP7_75t_SL 23706 160920 N {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_icg ICGx1_ASAP7_75t_SL 24894 162000 N {CLK spare_c03_low ENA spare_c03_low SE spare_c03_low}}
  {spare_c03_xor2 XOR2x1_ASAP7_75t_SL 23868 160650 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_xnor2 XNOR2x1_ASAP7_75t_SL 25434 160110 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_ao22 AO22x1_ASAP7_75t_SL 24948 159300 N {A1 spare_c03_low A2 spare_c03_low B1 spare_c03_low B2 spare_c03_low}}
  {spare_c03_aoi21 AOI21x1_ASAP7_75t_SL 25164 159840 N {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_oai21 OAI21x1_ASAP7_75t_SL 24246 161460 N {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_buf4 BUFx4_ASAP7_75t_SL 25326 160920 N {A spare_c03_high}}
  {spare_c03_inv4 INVx4_ASAP7_75t_SL 24354 160380 N {A spare_c03_high}}
  {spare_c03_nand2 NAND2x1_ASAP7_75t_SL 23706 160380 N {A spare_c03_high B spare_c03_high}}
  {spare_c03_nor2 NOR2x1_ASAP7_75t_SL 24138 159840 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_and2 AND2x2_ASAP7_75t_SL 25434 159300 N {A spare_c03_high B spare_c03_high}}
  {spare_c03_or2 OR2x2_ASAP7_75t_SL 25758 161730 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_buf2 BUFx2_ASAP7_75t_SL 23814 161190 FS {A spare_c03_high}}
  {spare_c03_inv1 INVx1_ASAP7_75t_SL 26136 160380 N {A spare_c03_high}}
  {spare_c03_tiehi TIEHIx1_ASAP7_75t_SL 24462 159570 FS {H spare_c03_high}}
  {spare_c03_tielo TIELOx1_ASAP7_75t_SL 23544 160920 N {L spare_c03_low}}
  {spare_c04_dff0 SDFHx1_ASAP7_75t_R 1188 1080 N {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_dff1 SDFHx1_ASAP7_75t_R 1188 1350 FS {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_icg ICGx1_ASAP7_75t_R 1404 1620 N {CLK spare_c04_low ENA spare_c04_low SE spare_c04_low}}
  {spare_c04_xor2 XOR2x1_ASAP7_75t_R 1566 1890 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_xnor2 XNOR2x1_ASAP7_75t_R 2538 1080 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_ao22 AO22x1_ASAP7_75t_R 1620 2160 N {A1 spare_c04_low A2 spare_c04_low B1 spare_c04_low B2 spare_c04_low}}
  {spare_c04_aoi21 AOI21x1_ASAP7_75t_R 2538 1350 FS {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_oai21 OAI21x1_ASAP7_75t_R 2376 1620 N {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_buf4 BUFx4_ASAP7_75t_R 1188 1890 FS {A spare_c04_high}}
  {spare_c04_inv4 INVx4_ASAP7_75t_R 2214 1890 FS {A spare_c04_high}}
  {spare_c04_nand2 NAND2x1_ASAP7_75t_R 1728 2430 FS {A spare_c04_high B spare_c04_high}}
  {spare_c04_nor2 NOR2x1_ASAP7_75t_R 2106 2160 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_and2 AND2x2_ASAP7_75t_R 3186 1080 N {A spare_c04_high B spare_c04_high}}
  {spare_c04_or2 OR2x2_ASAP7_75t_R 1296 2160 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_buf2 BUFx2_ASAP7_75t_R 2970 1350 FS {A spare_c04_high}}
  {spare_c04_inv1 INVx1_ASAP7_75t_R 1242 1620 N {A spare_c04_high}}
  {spare_c04_tiehi TIEHIx1_ASAP7_75t_R 2808 1620 N {H spare_c04_high}}
  {spare_c04_tielo TIELOx1_ASAP7_75t_R 2538 1890 FS {L spare_c04_low}}
  {spare_c05_dff0 SDFHx1_ASAP7_75t_R 17334 4860 N {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_dff1 SDFHx1_ASAP7_75t_R 13176 5130 FS {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_icg ICGx1_ASAP7_75t_R 14364 3780 N {CLK spare_c05_low ENA spare_c05_low SE spare_c05_low}}
  {spare_c05_xor2 XOR2x1_ASAP7_75t_R 17226 5400 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_xnor2 XNOR2x1_ASAP7_75t_R 18792 4590 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_ao22 AO22x1_ASAP7_75t_R 18576 5130 FS {A1 spare_c05_low A2 spare_c05_low B1 spare_c05_low B2 spare_c05_low}}
  {spare_c05_aoi21 AOI21x1_ASAP7_75t_R 17820 4590 FS {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_oai21 OAI21x1_ASAP7_75t_R 15174 4590 FS {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_buf4 BUFx4_ASAP7_75t_R 18306 5400 N {A spare_c05_high}}
  {spare_c05_inv4 INVx4_ASAP7_75t_R 18414 5670 FS {A spare_c05_high}}
  {spare_c05_nand2 NAND2x1_ASAP7_75t_R 16578 4590 FS {A spare_c05_high B spare_c05_high}}
  {spare_c05_nor2 NOR2x1_ASAP7_75t_R 17712 2430 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_and2 AND2x2_ASAP7_75t_R 16470 2700 N {A spare_c05_high B spare_c05_high}}
  {spare_c05_or2 OR2x2_ASAP7_75t_R 14202 4320 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_buf2 BUFx2_ASAP7_75t_R 18036 2700 N {A spare_c05_high}}
  {spare_c05_inv1 INVx1_ASAP7_75t_R 18576 4320 N {A spare_c05_high}}
  {spare_c05_tiehi TIEHIx1_ASAP7_75t_R 17064 5400 N {H spare_c05_high}}
  {spare_c05_tielo TIELOx1_ASAP7_75t_R 19332 5130 FS {L spare_c05_low}}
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
  {spare_c07_dff0 SDFHx1_ASAP7_75t_R 13176 16470 FS {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_dff1 SDFHx1_ASAP7_75t_R 13932 16740 N {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_icg ICGx1_ASAP7_75t_R 13392 17550 FS {CLK spare_c07_low ENA spare_c07_low SE spare_c07_low}}
  {spare_c07_xor2 XOR2x1_ASAP7_75t_R 13446 17820 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_xnor2 XNOR2x1_ASAP7_75t_R 14364 17550 FS {A spare_c07_low B spare_c07_low}}
  {spare_c07_ao22 AO22x1_ASAP7_75t_R 13176 16740 N {A1 spare_c07_low A2 spare_c07_low B1 spare_c07_low B2 spare_c07_low}}
  {spare_c07_aoi21 AOI21x1_ASAP7_75t_R 12852 17010 FS {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_oai21 OAI21x1_ASAP7_75t_R 12906 17280 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_buf4 BUFx4_ASAP7_75t_R 15282 16740 N {A spare_c07_high}}
  {spare_c07_inv4 INVx4_ASAP7_75t_R 13392 18090 FS {A spare_c07_high}}
  {spare_c07_nand2 NAND2x1_ASAP7_75t_R 15660 16740 N {A spare_c07_high B spare_c07_high}}
  {spare_c07_nor2 NOR2x1_ASAP7_75t_R 13608 18630 FS {A spare_c07_low B spare_c07_low}}
  {spare_c07_and2 AND2x2_ASAP7_75t_R 13068 18090 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_or2 OR2x2_ASAP7_75t_R 15012 17550 FS {A spare_c07_low B spare_c07_low}}
  {spare_c07_buf2 BUFx2_ASAP7_75t_R 13176 17820 N {A spare_c07_high}}
  {spare_c07_inv1 INVx1_ASAP7_75t_R 13230 17550 FS {A spare_c07_high}}
  {spare_c07_tiehi TIEHIx1_ASAP7_75t_R 14364 17820 N {H spare_c07_high}}
  {spare_c07_tielo TIELOx1_ASAP7_75t_R 12042 17010 FS {L spare_c07_low}}
  {spare_c08_dff0 SDFHx1_ASAP7_75t_R 36450 15390 FS {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_dff1 SDFHx1_ASAP7_75t_R 36072 15120 N {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_icg ICGx1_ASAP7_75t_R 36342 14310 FS {CLK spare_c08_low ENA spare_c08_low SE spare_c08_low}}
  {spare_c08_xor2 XOR2x1_ASAP7_75t_R 38070 15390 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_xnor2 XNOR2x1_ASAP7_75t_R 37584 14580 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_ao22 AO22x1_ASAP7_75t_R 35586 15120 N {A1 spare_c08_low A2 spare_c08_low B1 spare_c08_low B2 spare_c08_low}}
  {spare_c08_aoi21 AOI21x1_ASAP7_75t_R 36882 17280 N {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_oai21 OAI21x1_ASAP7_75t_R 35154 15120 N {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_buf4 BUFx4_ASAP7_75t_R 37044 16470 FS {A spare_c08_high}}
  {spare_c08_inv4 INVx4_ASAP7_75t_R 36018 14310 FS {A spare_c08_high}}
  {spare_c08_nand2 NAND2x1_ASAP7_75t_R 38178 16200 N {A spare_c08_high B spare_c08_high}}
  {spare_c08_nor2 NOR2x1_ASAP7_75t_R 35154 15660 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_and2 AND2x2_ASAP7_75t_R 38772 15120 N {A spare_c08_high B spare_c08_high}}
  {spare_c08_or2 OR2x2_ASAP7_75t_R 38232 14580 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_buf2 BUFx2_ASAP7_75t_R 36396 16740 N {A spare_c08_high}}
  {spare_c08_inv1 INVx1_ASAP7_75t_R 36558 15930 FS {A spare_c08_high}}
  {spare_c08_tiehi TIEHIx1_ASAP7_75t_R 36882 13770 FS {H spare_c08_high}}
  {spare_c08_tielo TIELOx1_ASAP7_75t_R 37854 16470 FS {L spare_c08_low}}
  {spare_c09_dff0 SDFHx1_ASAP7_75t_R 1188 29160 N {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_dff1 SDFHx1_ASAP7_75t_R 1188 28350 FS {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_icg ICGx1_ASAP7_75t_R 1404 28890 FS {CLK spare_c09_low ENA spare_c09_low SE spare_c09_low}}
  {spare_c09_xor2 XOR2x1_ASAP7_75t_R 1566 29430 FS {A spare_c09_low B spare_c09_low}}
  {spare_c09_xnor2 XNOR2x1_ASAP7_75t_R 1566 28620 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_ao22 AO22x1_ASAP7_75t_R 1620 29700 N {A1 spare_c09_low A2 spare_c09_low B1 spare_c09_low B2 spare_c09_low}}
  {spare_c09_aoi21 AOI21x1_ASAP7_75t_R 1674 29970 FS {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_oai21 OAI21x1_ASAP7_75t_R 1188 29700 N {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_buf4 BUFx4_ASAP7_75t_R 1188 29430 FS {A spare_c09_high}}
  {spare_c09_inv4 INVx4_ASAP7_75t_R 1242 28620 N {A spare_c09_high}}
  {spare_c09_nand2 NAND2x1_ASAP7_75t_R 1728 30240 N {A spare_c09_high B spare_c09_high}}
  {spare_c09_nor2 NOR2x1_ASAP7_75t_R 1728 28080 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_and2 AND2x2_ASAP7_75t_R 1350 29970 FS {A spare_c09_high B spare_c09_high}}
  {spare_c09_or2 OR2x2_ASAP7_75t_R 1404 30240 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_buf2 BUFx2_ASAP7_75t_R 2214 29430 FS {A spare_c09_high}}
  {spare_c09_inv1 INVx1_ASAP7_75t_R 1242 28890 FS {A spare_c09_high}}
  {spare_c09_tiehi TIEHIx1_ASAP7_75t_R 2214 28620 N {H spare_c09_high}}
  {spare_c09_tielo TIELOx1_ASAP7_75t_R 2106 29970 FS {L spare_c09_low}}
  {spare_c10_dff0 SDFHx1_ASAP7_75t_R 24462 29700 N {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_dff1 SDFHx1_ASAP7_75t_R 24138 31050 FS {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_icg ICGx1_ASAP7_75t_R 26136 29700 N {CLK spare_c10_low ENA spare_c10_low SE spare_c10_low}}
  {spare_c10_xor2 XOR2x1_ASAP7_75t_R 26136 30510 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_xnor2 XNOR2x1_ASAP7_75t_R 24840 27540 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_ao22 AO22x1_ASAP7_75t_R 25434 29160 N {A1 spare_c10_low A2 spare_c10_low B1 spare_c10_low B2 spare_c10_low}}
  {spare_c10_aoi21 AOI21x1_ASAP7_75t_R 23706 29430 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_oai21 OAI21x1_ASAP7_75t_R 25164 28080 N {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_buf4 BUFx4_ASAP7_75t_R 26838 29430 FS {A spare_c10_high}}
  {spare_c10_inv4 INVx4_ASAP7_75t_R 24408 30510 FS {A spare_c10_high}}
  {spare_c10_nand2 NAND2x1_ASAP7_75t_R 23328 29160 N {A spare_c10_high B spare_c10_high}}
  {spare_c10_nor2 NOR2x1_ASAP7_75t_R 25596 31320 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_and2 AND2x2_ASAP7_75t_R 26136 28620 N {A spare_c10_high B spare_c10_high}}
  {spare_c10_or2 OR2x2_ASAP7_75t_R 26136 30780 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_buf2 BUFx2_ASAP7_75t_R 23976 28890 FS {A spare_c10_high}}
  {spare_c10_inv1 INVx1_ASAP7_75t_R 25812 29700 N {A spare_c10_high}}
  {spare_c10_tiehi TIEHIx1_ASAP7_75t_R 24516 30240 N {H spare_c10_high}}
  {spare_c10_tielo TIELOx1_ASAP7_75t_R 24732 30780 N {L spare_c10_low}}
  {spare_c11_dff0 SDFHx1_ASAP7_75t_R 47574 30510 FS {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_dff1 SDFHx1_ASAP7_75t_R 47574 30780 N {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_icg ICGx1_ASAP7_75t_R 46602 30510 FS {CLK spare_c11_low ENA spare_c11_low SE spare_c11_low}}
  {spare_c11_xor2 XOR2x1_ASAP7_75t_R 47844 31590 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_xnor2 XNOR2x1_ASAP7_75t_R 47790 29430 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_ao22 AO22x1_ASAP7_75t_R 47682 29700 N {A1 spare_c11_low A2 spare_c11_low B1 spare_c11_low B2 spare_c11_low}}
  {spare_c11_aoi21 AOI21x1_ASAP7_75t_R 47412 31590 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_oai21 OAI21x1_ASAP7_75t_R 47844 32130 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_buf4 BUFx4_ASAP7_75t_R 46224 30510 FS {A spare_c11_high}}
  {spare_c11_inv4 INVx4_ASAP7_75t_R 48060 28620 N {A spare_c11_high}}
  {spare_c11_nand2 NAND2x1_ASAP7_75t_R 46926 29700 N {A spare_c11_high B spare_c11_high}}
  {spare_c11_nor2 NOR2x1_ASAP7_75t_R 47088 31590 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_and2 AND2x2_ASAP7_75t_R 46278 30780 N {A spare_c11_high B spare_c11_high}}
  {spare_c11_or2 OR2x2_ASAP7_75t_R 47520 32130 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_buf2 BUFx2_ASAP7_75t_R 48114 32670 FS {A spare_c11_high}}
  {spare_c11_inv1 INVx1_ASAP7_75t_R 47412 30780 N {A spare_c11_high}}
  {spare_c11_tiehi TIEHIx1_ASAP7_75t_R 48708 29700 N {H spare_c11_high}}
  {spare_c11_tielo TIELOx1_ASAP7_75t_R 48762 31320 N {L spare_c11_low}}
  {spare_c12_dff0 SDFHx1_ASAP7_75t_R 12366 45360 N {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_dff1 SDFHx1_ASAP7_75t_R 12798 46170 FS {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_icg ICGx1_ASAP7_75t_R 12528 44280 N {CLK spare_c12_low ENA spare_c12_low SE spare_c12_low}}
  {spare_c12_xor2 XOR2x1_ASAP7_75t_R 12636 45090 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_xnor2 XNOR2x1_ASAP7_75t_R 12636 44820 N {A spare_c12_low B spare_c12_low}}
  {spare_c12_ao22 AO22x1_ASAP7_75t_R 12798 44550 FS {A1 spare_c12_low A2 spare_c12_low B1 spare_c12_low B2 spare_c12_low}}
  {spare_c12_aoi21 AOI21x1_ASAP7_75t_R 13716 45360 N {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_oai21 OAI21x1_ASAP7_75t_R 13176 45900 N {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_buf4 BUFx4_ASAP7_75t_R 13176 45630 FS {A spare_c12_high}}
  {spare_c12_inv4 INVx4_ASAP7_75t_R 13176 46440 N {A spare_c12_high}}
  {spare_c12_nand2 NAND2x1_ASAP7_75t_R 12852 44010 FS {A spare_c12_high B spare_c12_high}}
  {spare_c12_nor2 NOR2x1_ASAP7_75t_R 12906 46710 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_and2 AND2x2_ASAP7_75t_R 12852 43740 N {A spare_c12_high B spare_c12_high}}
  {spare_c12_or2 OR2x2_ASAP7_75t_R 12528 44010 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_buf2 BUFx2_ASAP7_75t_R 11394 45090 FS {A spare_c12_high}}
  {spare_c12_inv1 INVx1_ASAP7_75t_R 13500 44280 N {A spare_c12_high}}
  {spare_c12_tiehi TIEHIx1_ASAP7_75t_R 13500 46440 N {H spare_c12_high}}
  {spare_c12_tielo TIELOx1_ASAP7_75t_R 11286 45360 N {L spare_c12_low}}
  {spare_c13_dff0 SDFHx1_ASAP7_75t_R 36396 44550 FS {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_dff1 SDFHx1_ASAP7_75t_R 36504 43470 FS {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_icg ICGx1_ASAP7_75t_R 36936 43200 N {CLK spare_c13_low ENA spare_c13_low SE spare_c13_low}}
  {spare_c13_xor2 XOR2x1_ASAP7_75t_R 35748 44550 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_xnor2 XNOR2x1_ASAP7_75t_R 36504 46170 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_ao22 AO22x1_ASAP7_75t_R 37152 45090 FS {A1 spare_c13_low A2 spare_c13_low B1 spare_c13_low B2 spare_c13_low}}
  {spare_c13_aoi21 AOI21x1_ASAP7_75t_R 36342 44280 N {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_oai21 OAI21x1_ASAP7_75t_R 37638 44820 N {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_buf4 BUFx4_ASAP7_75t_R 38070 44010 FS {A spare_c13_high}}
  {spare_c13_inv4 INVx4_ASAP7_75t_R 36504 45900 N {A spare_c13_high}}
  {spare_c13_nand2 NAND2x1_ASAP7_75t_R 35046 44550 FS {A spare_c13_high B spare_c13_high}}
  {spare_c13_nor2 NOR2x1_ASAP7_75t_R 36612 42930 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_and2 AND2x2_ASAP7_75t_R 35532 45090 FS {A spare_c13_high B spare_c13_high}}
  {spare_c13_or2 OR2x2_ASAP7_75t_R 36666 46440 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_buf2 BUFx2_ASAP7_75t_R 38178 45090 FS {A spare_c13_high}}
  {spare_c13_inv1 INVx1_ASAP7_75t_R 38232 44550 FS {A spare_c13_high}}
  {spare_c13_tiehi TIEHIx1_ASAP7_75t_R 38070 44820 N {H spare_c13_high}}
  {spare_c13_tielo TIELOx1_ASAP7_75t_R 36342 45900 N {L spare_c13_low}}
  {spare_c14_dff0 SDFHx1_ASAP7_75t_R 1188 59670 FS {CLK spare_c14_low D spare_c14_low SE spare_c14_low SI spare_c14_low}}
  {spare_c14_dff1 SDFHx1_ASAP7_75t_R 1188 59940 N {CLK spare_c14_low D spare_c14_low SE spare_c14_low SI spare_c14_low}}
  {spare_c14_icg ICGx1_ASAP7_75t_R 1404 59400 N {CLK spare_c14_low ENA spare_c14_low SE spare_c14_low}}
  {spare_c14_xor2 XOR2x1_ASAP7_75t_R 1566 59130 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_xnor2 XNOR2x1_ASAP7_75t_R 1566 60210 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_ao22 AO22x1_ASAP7_75t_R 1620 60480 N {A1 spare_c14_low A2 spare_c14_low B1 spare_c14_low B2 spare_c14_low}}
  {spare_c14_aoi21 AOI21x1_ASAP7_75t_R 1674 58860 N {A1 spare_c14_high A2 spare_c14_high B spare_c14_high}}
  {spare_c14_oai21 OAI21x1_ASAP7_75t_R 2538 59670 FS {A1 spare_c14_high A2 spare_c14_high B spare_c14_high}}
  {spare_c14_buf4 BUFx4_ASAP7_75t_R 2376 59400 N {A spare_c14_high}}
  {spare_c14_inv4 INVx4_ASAP7_75t_R 1242 59130 FS {A spare_c14_high}}
  {spare_c14_nand2 NAND2x1_ASAP7_75t_R 1242 60210 FS {A spare_c14_high B spare_c14_high}}
  {spare_c14_nor2 NOR2x1_ASAP7_75t_R 2214 59130 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_and2 AND2x2_ASAP7_75t_R 2214 60210 FS {A spare_c14_high B spare_c14_high}}
  {spare_c14_or2 OR2x2_ASAP7_75t_R 2538 59940 N {A spare_c14_low B spare_c14_low}}
  {spare_c14_buf2 BUFx2_ASAP7_75t_R 1728 58590 FS {A spare_c14_high}}
  {spare_c14_inv1 INVx1_ASAP7_75t_R 1242 59400 N {A spare_c14_high}}
  {spare_c14_tiehi TIEHIx1_ASAP7_75t_R 1782 60750 FS {H spare_c14_high}}
  {spare_c14_tielo TIELOx1_ASAP7_75t_R 1512 58860 N {L spare_c14_low}}
  {spare_c15_dff0 SDFHx1_ASAP7_75t_R 25326 59670 FS {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_dff1 SDFHx1_ASAP7_75t_R 25218 60210 FS {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_icg ICGx1_ASAP7_75t_R 26676 59670 FS {CLK spare_c15_low ENA spare_c15_low SE spare_c15_low}}
  {spare_c15_xor2 XOR2x1_ASAP7_75t_R 25380 59400 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_xnor2 XNOR2x1_ASAP7_75t_R 25542 58590 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_ao22 AO22x1_ASAP7_75t_R 25380 59130 FS {A1 spare_c15_low A2 spare_c15_low B1 spare_c15_low B2 spare_c15_low}}
  {spare_c15_aoi21 AOI21x1_ASAP7_75t_R 25596 60480 N {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_oai21 OAI21x1_ASAP7_75t_R 26136 58860 N {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_buf4 BUFx4_ASAP7_75t_R 25650 60750 FS {A spare_c15_high}}
  {spare_c15_inv4 INVx4_ASAP7_75t_R 25704 58320 N {A spare_c15_high}}
  {spare_c15_nand2 NAND2x1_ASAP7_75t_R 25704 61020 N {A spare_c15_high B spare_c15_high}}
  {spare_c15_nor2 NOR2x1_ASAP7_75t_R 26568 58860 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_and2 AND2x2_ASAP7_75t_R 25326 60750 FS {A spare_c15_high B spare_c15_high}}
  {spare_c15_or2 OR2x2_ASAP7_75t_R 26136 58320 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_buf2 BUFx2_ASAP7_75t_R 25110 59400 N {A spare_c15_high}}
  {spare_c15_inv1 INVx1_ASAP7_75t_R 24840 59670 FS {A spare_c15_high}}
  {spare_c15_tiehi TIEHIx1_ASAP7_75t_R 25596 58860 N {H spare_c15_high}}
  {spare_c15_tielo TIELOx1_ASAP7_75t_R 26136 61020 N {L spare_c15_low}}
  {spare_c16_dff0 SDFHx1_ASAP7_75t_R 47574 59130 FS {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_dff1 SDFHx1_ASAP7_75t_R 47574 58860 N {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_icg ICGx1_ASAP7_75t_R 47898 59400 N {CLK spare_c16_low ENA spare_c16_low SE spare_c16_low}}
  {spare_c16_xor2 XOR2x1_ASAP7_75t_R 48114 58590 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_xnor2 XNOR2x1_ASAP7_75t_R 47952 58320 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_ao22 AO22x1_ASAP7_75t_R 48330 59670 FS {A1 spare_c16_low A2 spare_c16_low B1 spare_c16_low B2 spare_c16_low}}
  {spare_c16_aoi21 AOI21x1_ASAP7_75t_R 47142 59130 FS {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_oai21 OAI21x1_ASAP7_75t_R 47304 59400 N {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_buf4 BUFx4_ASAP7_75t_R 48276 59940 N {A spare_c16_high}}
  {spare_c16_inv4 INVx4_ASAP7_75t_R 47250 58860 N {A spare_c16_high}}
  {spare_c16_nand2 NAND2x1_ASAP7_75t_R 47412 59670 FS {A spare_c16_high B spare_c16_high}}
  {spare_c16_nor2 NOR2x1_ASAP7_75t_R 47628 58320 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_and2 AND2x2_ASAP7_75t_R 48276 58050 FS {A spare_c16_high B spare_c16_high}}
  {spare_c16_or2 OR2x2_ASAP7_75t_R 47844 60210 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_buf2 BUFx2_ASAP7_75t_R 48600 58320 N {A spare_c16_high}}
  {spare_c16_inv1 INVx1_ASAP7_75t_R 48762 58590 FS {A spare_c16_high}}
  {spare_c16_tiehi TIEHIx1_ASAP7_75t_R 48330 60210 FS {H spare_c16_high}}
  {spare_c16_tielo TIELOx1_ASAP7_75t_R 48654 59940 N {L spare_c16_low}}
  {spare_c17_dff0 SDFHx1_ASAP7_75t_R 13986 74250 FS {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_dff1 SDFHx1_ASAP7_75t_R 15228 73440 N {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_icg ICGx1_ASAP7_75t_R 13284 73170 FS {CLK spare_c17_low ENA spare_c17_low SE spare_c17_low}}
  {spare_c17_xor2 XOR2x1_ASAP7_75t_R 14634 74520 N {A spare_c17_low B spare_c17_low}}
  {spare_c17_xnor2 XNOR2x1_ASAP7_75t_R 15606 74250 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_ao22 AO22x1_ASAP7_75t_R 15390 74790 FS {A1 spare_c17_low A2 spare_c17_low B1 spare_c17_low B2 spare_c17_low}}
  {spare_c17_aoi21 AOI21x1_ASAP7_75t_R 14634 72900 N {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_oai21 OAI21x1_ASAP7_75t_R 13068 73710 FS {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_buf4 BUFx4_ASAP7_75t_R 14526 73710 FS {A spare_c17_high}}
  {spare_c17_inv4 INVx4_ASAP7_75t_R 15120 75060 N {A spare_c17_high}}
  {spare_c17_nand2 NAND2x1_ASAP7_75t_R 15066 72900 N {A spare_c17_high B spare_c17_high}}
  {spare_c17_nor2 NOR2x1_ASAP7_75t_R 13122 74790 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_and2 AND2x2_ASAP7_75t_R 16308 73980 N {A spare_c17_high B spare_c17_high}}
  {spare_c17_or2 OR2x2_ASAP7_75t_R 13176 73440 N {A spare_c17_low B spare_c17_low}}
  {spare_c17_buf2 BUFx2_ASAP7_75t_R 13338 74520 N {A spare_c17_high}}
  {spare_c17_inv1 INVx1_ASAP7_75t_R 14526 75330 FS {A spare_c17_high}}
  {spare_c17_tiehi TIEHIx1_ASAP7_75t_R 15012 75330 FS {H spare_c17_high}}
  {spare_c17_tielo TIELOx1_ASAP7_75t_R 16254 74250 FS {L spare_c17_low}}
  {spare_c18_dff0 SDFHx1_ASAP7_75t_R 36396 73980 N {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_dff1 SDFHx1_ASAP7_75t_R 36828 74520 N {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_icg ICGx1_ASAP7_75t_R 35910 73170 FS {CLK spare_c18_low ENA spare_c18_low SE spare_c18_low}}
  {spare_c18_xor2 XOR2x1_ASAP7_75t_R 35748 73980 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_xnor2 XNOR2x1_ASAP7_75t_R 37206 73170 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_ao22 AO22x1_ASAP7_75t_R 37314 73710 FS {A1 spare_c18_low A2 spare_c18_low B1 spare_c18_low B2 spare_c18_low}}
  {spare_c18_aoi21 AOI21x1_ASAP7_75t_R 37530 74250 FS {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_oai21 OAI21x1_ASAP7_75t_R 36990 74790 FS {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_buf4 BUFx4_ASAP7_75t_R 36774 75060 N {A spare_c18_high}}
  {spare_c18_inv4 INVx4_ASAP7_75t_R 37746 73980 N {A spare_c18_high}}
  {spare_c18_nand2 NAND2x1_ASAP7_75t_R 36180 74520 N {A spare_c18_high B spare_c18_high}}
  {spare_c18_nor2 NOR2x1_ASAP7_75t_R 36450 72900 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_and2 AND2x2_ASAP7_75t_R 37746 74790 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_or2 OR2x2_ASAP7_75t_R 38178 74520 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_buf2 BUFx2_ASAP7_75t_R 35478 73980 N {A spare_c18_high}}
  {spare_c18_inv1 INVx1_ASAP7_75t_R 37962 74250 FS {A spare_c18_high}}
  {spare_c18_tiehi TIEHIx1_ASAP7_75t_R 36612 75060 N {H spare_c18_high}}
  {spare_c18_tielo TIELOx1_ASAP7_75t_R 35532 73710 FS {L spare_c18_low}}
  {spare_c19_dff0 SDFHx1_ASAP7_75t_R 1188 88830 FS {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_dff1 SDFHx1_ASAP7_75t_R 1188 88560 N {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_icg ICGx1_ASAP7_75t_R 1404 89100 N {CLK spare_c19_low ENA spare_c19_low SE spare_c19_low}}
  {spare_c19_xor2 XOR2x1_ASAP7_75t_R 1566 88290 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_xnor2 XNOR2x1_ASAP7_75t_R 1566 89370 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_ao22 AO22x1_ASAP7_75t_R 1620 88020 N {A1 spare_c19_low A2 spare_c19_low B1 spare_c19_low B2 spare_c19_low}}
  {spare_c19_aoi21 AOI21x1_ASAP7_75t_R 1674 89640 N {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_oai21 OAI21x1_ASAP7_75t_R 2538 88830 FS {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_buf4 BUFx4_ASAP7_75t_R 1188 88290 FS {A spare_c19_high}}
  {spare_c19_inv4 INVx4_ASAP7_75t_R 1242 89370 FS {A spare_c19_high}}
  {spare_c19_nand2 NAND2x1_ASAP7_75t_R 2214 88290 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_nor2 NOR2x1_ASAP7_75t_R 2214 89370 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_and2 AND2x2_ASAP7_75t_R 2538 88560 N {A spare_c19_high B spare_c19_high}}
  {spare_c19_or2 OR2x2_ASAP7_75t_R 1728 87750 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_buf2 BUFx2_ASAP7_75t_R 2376 89100 N {A spare_c19_high}}
  {spare_c19_inv1 INVx1_ASAP7_75t_R 1242 89100 N {A spare_c19_high}}
  {spare_c19_tiehi TIEHIx1_ASAP7_75t_R 1782 89910 FS {H spare_c19_high}}
  {spare_c19_tielo TIELOx1_ASAP7_75t_R 1512 89640 N {L spare_c19_low}}
  {spare_c20_dff0 SDFHx1_ASAP7_75t_R 26136 88560 N {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_dff1 SDFHx1_ASAP7_75t_R 26136 90180 N {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_icg ICGx1_ASAP7_75t_R 27000 87480 N {CLK spare_c20_low ENA spare_c20_low SE spare_c20_low}}
  {spare_c20_xor2 XOR2x1_ASAP7_75t_R 26244 89100 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_xnor2 XNOR2x1_ASAP7_75t_R 26244 88020 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_ao22 AO22x1_ASAP7_75t_R 27162 88020 N {A1 spare_c20_low A2 spare_c20_low B1 spare_c20_low B2 spare_c20_low}}
  {spare_c20_aoi21 AOI21x1_ASAP7_75t_R 27486 88560 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_oai21 OAI21x1_ASAP7_75t_R 25596 88560 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_buf4 BUFx4_ASAP7_75t_R 26622 89640 N {A spare_c20_high}}
  {spare_c20_inv4 INVx4_ASAP7_75t_R 27432 88290 FS {A spare_c20_high}}
  {spare_c20_nand2 NAND2x1_ASAP7_75t_R 26298 89640 N {A spare_c20_high B spare_c20_high}}
  {spare_c20_nor2 NOR2x1_ASAP7_75t_R 25704 89100 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_and2 AND2x2_ASAP7_75t_R 25758 87750 FS {A spare_c20_high B spare_c20_high}}
  {spare_c20_or2 OR2x2_ASAP7_75t_R 25380 89100 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_buf2 BUFx2_ASAP7_75t_R 25758 88020 N {A spare_c20_high}}
  {spare_c20_inv1 INVx1_ASAP7_75t_R 26136 89640 N {A spare_c20_high}}
  {spare_c20_tiehi TIEHIx1_ASAP7_75t_R 25272 88830 FS {H spare_c20_high}}
  {spare_c20_tielo TIELOx1_ASAP7_75t_R 27918 88020 N {L spare_c20_low}}
  {spare_c21_dff0 SDFHx1_ASAP7_75t_R 47574 88020 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_dff1 SDFHx1_ASAP7_75t_R 47574 85860 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_icg ICGx1_ASAP7_75t_R 46980 88560 N {CLK spare_c21_low ENA spare_c21_low SE spare_c21_low}}
  {spare_c21_xor2 XOR2x1_ASAP7_75t_R 48006 86400 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_xnor2 XNOR2x1_ASAP7_75t_R 47952 90180 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_ao22 AO22x1_ASAP7_75t_R 48384 88290 FS {A1 spare_c21_low A2 spare_c21_low B1 spare_c21_low B2 spare_c21_low}}
  {spare_c21_aoi21 AOI21x1_ASAP7_75t_R 48384 88830 FS {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_oai21 OAI21x1_ASAP7_75t_R 48438 87210 FS {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_buf4 BUFx4_ASAP7_75t_R 48384 89100 N {A spare_c21_high}}
  {spare_c21_inv4 INVx4_ASAP7_75t_R 47196 87750 FS {A spare_c21_high}}
  {spare_c21_nand2 NAND2x1_ASAP7_75t_R 46656 88020 N {A spare_c21_high B spare_c21_high}}
  {spare_c21_nor2 NOR2x1_ASAP7_75t_R 46548 87750 FS {A spare_c21_low B spare_c21_low}}
  {spare_c21_and2 AND2x2_ASAP7_75t_R 47196 86940 N {A spare_c21_high B spare_c21_high}}
  {spare_c21_or2 OR2x2_ASAP7_75t_R 47736 89640 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_buf2 BUFx2_ASAP7_75t_R 47304 88020 N {A spare_c21_high}}
  {spare_c21_inv1 INVx1_ASAP7_75t_R 48708 88560 N {A spare_c21_high}}
  {spare_c21_tiehi TIEHIx1_ASAP7_75t_R 47412 87480 N {H spare_c21_high}}
  {spare_c21_tielo TIELOx1_ASAP7_75t_R 46494 88020 N {L spare_c21_low}}
  {spare_c22_dff0 SDFHx1_ASAP7_75t_R 13068 103680 N {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_dff1 SDFHx1_ASAP7_75t_R 13068 104490 FS {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_icg ICGx1_ASAP7_75t_R 13284 102870 FS {CLK spare_c22_low ENA spare_c22_low SE spare_c22_low}}
  {spare_c22_xor2 XOR2x1_ASAP7_75t_R 14418 103680 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_xnor2 XNOR2x1_ASAP7_75t_R 13392 104760 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_ao22 AO22x1_ASAP7_75t_R 12798 104220 N {A1 spare_c22_low A2 spare_c22_low B1 spare_c22_low B2 spare_c22_low}}
  {spare_c22_aoi21 AOI21x1_ASAP7_75t_R 13554 105030 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_oai21 OAI21x1_ASAP7_75t_R 14634 103950 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_buf4 BUFx4_ASAP7_75t_R 15066 103680 N {A spare_c22_high}}
  {spare_c22_inv4 INVx4_ASAP7_75t_R 14040 104760 N {A spare_c22_high}}
  {spare_c22_nand2 NAND2x1_ASAP7_75t_R 14634 104220 N {A spare_c22_high B spare_c22_high}}
  {spare_c22_nor2 NOR2x1_ASAP7_75t_R 13068 104760 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_and2 AND2x2_ASAP7_75t_R 14418 104490 FS {A spare_c22_high B spare_c22_high}}
  {spare_c22_or2 OR2x2_ASAP7_75t_R 13608 105300 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_buf2 BUFx2_ASAP7_75t_R 13014 103140 N {A spare_c22_high}}
  {spare_c22_inv1 INVx1_ASAP7_75t_R 13122 103410 FS {A spare_c22_high}}
  {spare_c22_tiehi TIEHIx1_ASAP7_75t_R 14634 103410 FS {H spare_c22_high}}
  {spare_c22_tielo TIELOx1_ASAP7_75t_R 13122 102870 FS {L spare_c22_low}}
  {spare_c23_dff0 SDFHx1_ASAP7_75t_R 36072 102060 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_dff1 SDFHx1_ASAP7_75t_R 36072 100980 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_icg ICGx1_ASAP7_75t_R 37314 102600 N {CLK spare_c23_low ENA spare_c23_low SE spare_c23_low}}
  {spare_c23_xor2 XOR2x1_ASAP7_75t_R 36774 103140 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_xnor2 XNOR2x1_ASAP7_75t_R 36396 100440 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_ao22 AO22x1_ASAP7_75t_R 36504 102330 FS {A1 spare_c23_low A2 spare_c23_low B1 spare_c23_low B2 spare_c23_low}}
  {spare_c23_aoi21 AOI21x1_ASAP7_75t_R 35640 102060 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_oai21 OAI21x1_ASAP7_75t_R 36882 101520 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_buf4 BUFx4_ASAP7_75t_R 37314 102330 FS {A spare_c23_high}}
  {spare_c23_inv4 INVx4_ASAP7_75t_R 36234 101520 N {A spare_c23_high}}
  {spare_c23_nand2 NAND2x1_ASAP7_75t_R 36720 101250 FS {A spare_c23_high B spare_c23_high}}
  {spare_c23_nor2 NOR2x1_ASAP7_75t_R 35694 102600 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_and2 AND2x2_ASAP7_75t_R 34938 102060 N {A spare_c23_high B spare_c23_high}}
  {spare_c23_or2 OR2x2_ASAP7_75t_R 36234 103410 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_buf2 BUFx2_ASAP7_75t_R 36558 101790 FS {A spare_c23_high}}
  {spare_c23_inv1 INVx1_ASAP7_75t_R 36288 102600 N {A spare_c23_high}}
  {spare_c23_tiehi TIEHIx1_ASAP7_75t_R 37314 101520 N {H spare_c23_high}}
  {spare_c23_tielo TIELOx1_ASAP7_75t_R 38070 102330 FS {L spare_c23_low}}
  {spare_c24_dff0 SDFHx1_ASAP7_75t_R 1188 120150 FS {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_dff1 SDFHx1_ASAP7_75t_R 2538 122040 N {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_icg ICGx1_ASAP7_75t_R 1404 119880 N {CLK spare_c24_low ENA spare_c24_low SE spare_c24_low}}
  {spare_c24_xor2 XOR2x1_ASAP7_75t_R 1512 120420 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_xnor2 XNOR2x1_ASAP7_75t_R 1296 120690 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_ao22 AO22x1_ASAP7_75t_R 1404 119610 FS {A1 spare_c24_low A2 spare_c24_low B1 spare_c24_low B2 spare_c24_low}}
  {spare_c24_aoi21 AOI21x1_ASAP7_75t_R 1512 120960 N {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_oai21 OAI21x1_ASAP7_75t_R 1674 119070 FS {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_buf4 BUFx4_ASAP7_75t_R 1350 119340 N {A spare_c24_high}}
  {spare_c24_inv4 INVx4_ASAP7_75t_R 1188 120420 N {A spare_c24_high}}
  {spare_c24_nand2 NAND2x1_ASAP7_75t_R 1620 121230 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_nor2 NOR2x1_ASAP7_75t_R 1188 120960 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_and2 AND2x2_ASAP7_75t_R 1350 119070 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_or2 OR2x2_ASAP7_75t_R 1350 121500 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_buf2 BUFx2_ASAP7_75t_R 3132 120420 N {A spare_c24_high}}
  {spare_c24_inv1 INVx1_ASAP7_75t_R 2052 119610 FS {A spare_c24_high}}
  {spare_c24_tiehi TIEHIx1_ASAP7_75t_R 1242 119880 N {H spare_c24_high}}
  {spare_c24_tielo TIELOx1_ASAP7_75t_R 1242 119610 FS {L spare_c24_low}}
  {spare_c25_dff0 SDFHx1_ASAP7_75t_R 24624 116640 N {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_dff1 SDFHx1_ASAP7_75t_R 23058 117180 N {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_icg ICGx1_ASAP7_75t_R 23706 117720 N {CLK spare_c25_low ENA spare_c25_low SE spare_c25_low}}
  {spare_c25_xor2 XOR2x1_ASAP7_75t_R 24192 117990 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_xnor2 XNOR2x1_ASAP7_75t_R 27216 116640 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_ao22 AO22x1_ASAP7_75t_R 25434 117180 N {A1 spare_c25_low A2 spare_c25_low B1 spare_c25_low B2 spare_c25_low}}
  {spare_c25_aoi21 AOI21x1_ASAP7_75t_R 25812 116370 FS {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_oai21 OAI21x1_ASAP7_75t_R 24030 116640 N {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_buf4 BUFx4_ASAP7_75t_R 26136 116100 N {A spare_c25_high}}
  {spare_c25_inv4 INVx4_ASAP7_75t_R 26136 117180 N {A spare_c25_high}}
  {spare_c25_nand2 NAND2x1_ASAP7_75t_R 23814 116910 FS {A spare_c25_high B spare_c25_high}}
  {spare_c25_nor2 NOR2x1_ASAP7_75t_R 24678 115290 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_and2 AND2x2_ASAP7_75t_R 23976 117450 FS {A spare_c25_high B spare_c25_high}}
  {spare_c25_or2 OR2x2_ASAP7_75t_R 26136 115560 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_buf2 BUFx2_ASAP7_75t_R 26460 117180 N {A spare_c25_high}}
  {spare_c25_inv1 INVx1_ASAP7_75t_R 25110 115830 FS {A spare_c25_high}}
  {spare_c25_tiehi TIEHIx1_ASAP7_75t_R 26244 116370 FS {H spare_c25_high}}
  {spare_c25_tielo TIELOx1_ASAP7_75t_R 26514 116100 N {L spare_c25_low}}
  {spare_c26_dff0 SDFHx1_ASAP7_75t_R 47574 118530 FS {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_dff1 SDFHx1_ASAP7_75t_R 47574 118800 N {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_icg ICGx1_ASAP7_75t_R 47790 117720 N {CLK spare_c26_low ENA spare_c26_low SE spare_c26_low}}
  {spare_c26_xor2 XOR2x1_ASAP7_75t_R 48060 118260 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_xnor2 XNOR2x1_ASAP7_75t_R 48006 119070 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_ao22 AO22x1_ASAP7_75t_R 48006 119340 N {A1 spare_c26_low A2 spare_c26_low B1 spare_c26_low B2 spare_c26_low}}
  {spare_c26_aoi21 AOI21x1_ASAP7_75t_R 47466 118260 N {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_oai21 OAI21x1_ASAP7_75t_R 47142 118530 FS {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_buf4 BUFx4_ASAP7_75t_R 48492 117990 FS {A spare_c26_high}}
  {spare_c26_inv4 INVx4_ASAP7_75t_R 47250 118800 N {A spare_c26_high}}
  {spare_c26_nand2 NAND2x1_ASAP7_75t_R 48060 117450 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_nor2 NOR2x1_ASAP7_75t_R 48060 119610 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_and2 AND2x2_ASAP7_75t_R 47142 118260 N {A spare_c26_high B spare_c26_high}}
  {spare_c26_or2 OR2x2_ASAP7_75t_R 48492 119340 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_buf2 BUFx2_ASAP7_75t_R 48654 119070 FS {A spare_c26_high}}
  {spare_c26_inv1 INVx1_ASAP7_75t_R 48708 118260 N {A spare_c26_high}}
  {spare_c26_tiehi TIEHIx1_ASAP7_75t_R 47844 119340 N {H spare_c26_high}}
  {spare_c26_tielo TIELOx1_ASAP7_75t_R 46980 118530 FS {L spare_c26_low}}
  {spare_c27_dff0 SDFHx1_ASAP7_75t_R 12366 132570 FS {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_dff1 SDFHx1_ASAP7_75t_R 12582 131490 FS {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_icg ICGx1_ASAP7_75t_R 12528 133650 FS {CLK spare_c27_low ENA spare_c27_low SE spare_c27_low}}
  {spare_c27_xor2 XOR2x1_ASAP7_75t_R 13716 132570 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_xnor2 XNOR2x1_ASAP7_75t_R 11718 132570 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_ao22 AO22x1_ASAP7_75t_R 13176 133110 FS {A1 spare_c27_low A2 spare_c27_low B1 spare_c27_low B2 spare_c27_low}}
  {spare_c27_aoi21 AOI21x1_ASAP7_75t_R 13554 132300 N {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_oai21 OAI21x1_ASAP7_75t_R 12582 133380 N {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_buf4 BUFx4_ASAP7_75t_R 12744 132030 FS {A spare_c27_high}}
  {spare_c27_inv4 INVx4_ASAP7_75t_R 12852 131220 N {A spare_c27_high}}
  {spare_c27_nand2 NAND2x1_ASAP7_75t_R 11880 132030 FS {A spare_c27_high B spare_c27_high}}
  {spare_c27_nor2 NOR2x1_ASAP7_75t_R 13608 131760 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_and2 AND2x2_ASAP7_75t_R 13122 133920 N {A spare_c27_high B spare_c27_high}}
  {spare_c27_or2 OR2x2_ASAP7_75t_R 12528 131220 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_buf2 BUFx2_ASAP7_75t_R 13662 133110 FS {A spare_c27_high}}
  {spare_c27_inv1 INVx1_ASAP7_75t_R 12906 132300 N {A spare_c27_high}}
  {spare_c27_tiehi TIEHIx1_ASAP7_75t_R 13986 132300 N {H spare_c27_high}}
  {spare_c27_tielo TIELOx1_ASAP7_75t_R 13176 131220 N {L spare_c27_low}}
  {spare_c28_dff0 SDFHx1_ASAP7_75t_R 36828 132840 N {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_dff1 SDFHx1_ASAP7_75t_R 36828 130950 FS {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_icg ICGx1_ASAP7_75t_R 36882 134460 N {CLK spare_c28_low ENA spare_c28_low SE spare_c28_low}}
  {spare_c28_xor2 XOR2x1_ASAP7_75t_R 39366 132570 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_xnor2 XNOR2x1_ASAP7_75t_R 37530 130680 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_ao22 AO22x1_ASAP7_75t_R 37044 133110 FS {A1 spare_c28_low A2 spare_c28_low B1 spare_c28_low B2 spare_c28_low}}
  {spare_c28_aoi21 AOI21x1_ASAP7_75t_R 37152 132030 FS {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_oai21 OAI21x1_ASAP7_75t_R 39744 132840 N {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_buf4 BUFx4_ASAP7_75t_R 35262 132570 FS {A spare_c28_high}}
  {spare_c28_inv4 INVx4_ASAP7_75t_R 35262 133110 FS {A spare_c28_high}}
  {spare_c28_nand2 NAND2x1_ASAP7_75t_R 39474 133110 FS {A spare_c28_high B spare_c28_high}}
  {spare_c28_nor2 NOR2x1_ASAP7_75t_R 38448 134190 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_and2 AND2x2_ASAP7_75t_R 35262 133380 N {A spare_c28_high B spare_c28_high}}
  {spare_c28_or2 OR2x2_ASAP7_75t_R 36072 131490 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_buf2 BUFx2_ASAP7_75t_R 38718 132840 N {A spare_c28_high}}
  {spare_c28_inv1 INVx1_ASAP7_75t_R 38016 133110 FS {A spare_c28_high}}
  {spare_c28_tiehi TIEHIx1_ASAP7_75t_R 36774 133380 N {H spare_c28_high}}
  {spare_c28_tielo TIELOx1_ASAP7_75t_R 36990 132030 FS {L spare_c28_low}}
  {spare_c29_dff0 SDFHx1_ASAP7_75t_R 1188 144720 N {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_dff1 SDFHx1_ASAP7_75t_R 1188 144450 FS {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_icg ICGx1_ASAP7_75t_R 1404 144990 FS {CLK spare_c29_low ENA spare_c29_low SE spare_c29_low}}
  {spare_c29_xor2 XOR2x1_ASAP7_75t_R 1566 144180 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_xnor2 XNOR2x1_ASAP7_75t_R 1512 145260 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_ao22 AO22x1_ASAP7_75t_R 1620 143910 FS {A1 spare_c29_low A2 spare_c29_low B1 spare_c29_low B2 spare_c29_low}}
  {spare_c29_aoi21 AOI21x1_ASAP7_75t_R 2538 144720 N {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_oai21 OAI21x1_ASAP7_75t_R 1512 145530 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_buf4 BUFx4_ASAP7_75t_R 1188 144180 N {A spare_c29_high}}
  {spare_c29_inv4 INVx4_ASAP7_75t_R 2214 144180 N {A spare_c29_high}}
  {spare_c29_nand2 NAND2x1_ASAP7_75t_R 1188 145260 N {A spare_c29_high B spare_c29_high}}
  {spare_c29_nor2 NOR2x1_ASAP7_75t_R 2538 144450 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_and2 AND2x2_ASAP7_75t_R 1728 143640 N {A spare_c29_high B spare_c29_high}}
  {spare_c29_or2 OR2x2_ASAP7_75t_R 1296 143910 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_buf2 BUFx2_ASAP7_75t_R 2970 144720 N {A spare_c29_high}}
  {spare_c29_inv1 INVx1_ASAP7_75t_R 1242 144990 FS {A spare_c29_high}}
  {spare_c29_tiehi TIEHIx1_ASAP7_75t_R 2106 143910 FS {H spare_c29_high}}
  {spare_c29_tielo TIELOx1_ASAP7_75t_R 1350 145530 FS {L spare_c29_low}}
  {spare_c30_dff0 SDFHx1_ASAP7_75t_R 24516 146880 N {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_dff1 SDFHx1_ASAP7_75t_R 24516 146610 FS {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_icg ICGx1_ASAP7_75t_R 23220 146610 FS {CLK spare_c30_low ENA spare_c30_low SE spare_c30_low}}
  {spare_c30_xor2 XOR2x1_ASAP7_75t_R 24678 146070 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_xnor2 XNOR2x1_ASAP7_75t_R 24030 147150 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_ao22 AO22x1_ASAP7_75t_R 26028 147150 FS {A1 spare_c30_low A2 spare_c30_low B1 spare_c30_low B2 spare_c30_low}}
  {spare_c30_aoi21 AOI21x1_ASAP7_75t_R 25434 147960 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_oai21 OAI21x1_ASAP7_75t_R 23922 147420 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_buf4 BUFx4_ASAP7_75t_R 25866 146610 FS {A spare_c30_high}}
  {spare_c30_inv4 INVx4_ASAP7_75t_R 26568 146610 FS {A spare_c30_high}}
  {spare_c30_nand2 NAND2x1_ASAP7_75t_R 24462 145530 FS {A spare_c30_high B spare_c30_high}}
  {spare_c30_nor2 NOR2x1_ASAP7_75t_R 23598 147420 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_and2 AND2x2_ASAP7_75t_R 23868 147690 FS {A spare_c30_high B spare_c30_high}}
  {spare_c30_or2 OR2x2_ASAP7_75t_R 25380 148500 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_buf2 BUFx2_ASAP7_75t_R 24408 146070 FS {A spare_c30_high}}
  {spare_c30_inv1 INVx1_ASAP7_75t_R 25866 146880 N {A spare_c30_high}}
  {spare_c30_tiehi TIEHIx1_ASAP7_75t_R 25002 147690 FS {H spare_c30_high}}
  {spare_c30_tielo TIELOx1_ASAP7_75t_R 24030 146880 N {L spare_c30_low}}
  {spare_c31_dff0 SDFHx1_ASAP7_75t_R 46548 148500 N {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_dff1 SDFHx1_ASAP7_75t_R 46116 148230 FS {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_icg ICGx1_ASAP7_75t_R 46170 148770 FS {CLK spare_c31_low ENA spare_c31_low SE spare_c31_low}}
  {spare_c31_xor2 XOR2x1_ASAP7_75t_R 45900 148500 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_xnor2 XNOR2x1_ASAP7_75t_R 48060 148500 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_ao22 AO22x1_ASAP7_75t_R 47952 147960 N {A1 spare_c31_low A2 spare_c31_low B1 spare_c31_low B2 spare_c31_low}}
  {spare_c31_aoi21 AOI21x1_ASAP7_75t_R 45684 148230 FS {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_oai21 OAI21x1_ASAP7_75t_R 46440 149580 N {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_buf4 BUFx4_ASAP7_75t_R 47628 148230 FS {A spare_c31_high}}
  {spare_c31_inv4 INVx4_ASAP7_75t_R 47034 149850 FS {A spare_c31_high}}
  {spare_c31_nand2 NAND2x1_ASAP7_75t_R 45576 148500 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_nor2 NOR2x1_ASAP7_75t_R 45846 148770 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_and2 AND2x2_ASAP7_75t_R 47034 150120 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_or2 OR2x2_ASAP7_75t_R 47574 149850 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_buf2 BUFx2_ASAP7_75t_R 47898 148770 FS {A spare_c31_high}}
  {spare_c31_inv1 INVx1_ASAP7_75t_R 47034 147960 N {A spare_c31_high}}
  {spare_c31_tiehi TIEHIx1_ASAP7_75t_R 47412 149040 N {H spare_c31_high}}
  {spare_c31_tielo TIELOx1_ASAP7_75t_R 48708 148500 N {L spare_c31_low}}
  {spare_c32_dff0 SDFHx1_ASAP7_75t_R 12204 163890 FS {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_dff1 SDFHx1_ASAP7_75t_R 12204 164700 N {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_icg ICGx1_ASAP7_75t_R 12906 164160 N {CLK spare_c32_low ENA spare_c32_low SE spare_c32_low}}
  {spare_c32_xor2 XOR2x1_ASAP7_75t_R 12582 163620 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_xnor2 XNOR2x1_ASAP7_75t_R 12744 163080 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_ao22 AO22x1_ASAP7_75t_R 11718 163890 FS {A1 spare_c32_low A2 spare_c32_low B1 spare_c32_low B2 spare_c32_low}}
  {spare_c32_aoi21 AOI21x1_ASAP7_75t_R 12150 164160 N {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_oai21 OAI21x1_ASAP7_75t_R 11880 163620 N {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_buf4 BUFx4_ASAP7_75t_R 12582 162810 FS {A spare_c32_high}}
  {spare_c32_inv4 INVx4_ASAP7_75t_R 13176 163350 FS {A spare_c32_high}}
  {spare_c32_nand2 NAND2x1_ASAP7_75t_R 12852 164970 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_nor2 NOR2x1_ASAP7_75t_R 13392 163080 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_and2 AND2x2_ASAP7_75t_R 12852 162540 N {A spare_c32_high B spare_c32_high}}
  {spare_c32_or2 OR2x2_ASAP7_75t_R 12204 164970 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_buf2 BUFx2_ASAP7_75t_R 12312 162810 FS {A spare_c32_high}}
  {spare_c32_inv1 INVx1_ASAP7_75t_R 12366 164430 FS {A spare_c32_high}}
  {spare_c32_tiehi TIEHIx1_ASAP7_75t_R 13284 162810 FS {H spare_c32_high}}
  {spare_c32_tielo TIELOx1_ASAP7_75t_R 12042 164700 N {L spare_c32_low}}
  {spare_c33_dff0 SDFHx1_ASAP7_75t_R 36396 161730 FS {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_dff1 SDFHx1_ASAP7_75t_R 36396 163890 FS {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_icg ICGx1_ASAP7_75t_R 36288 163620 N {CLK spare_c33_low ENA spare_c33_low SE spare_c33_low}}
  {spare_c33_xor2 XOR2x1_ASAP7_75t_R 35910 161190 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_xnor2 XNOR2x1_ASAP7_75t_R 36666 159840 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_ao22 AO22x1_ASAP7_75t_R 36882 160110 FS {A1 spare_c33_low A2 spare_c33_low B1 spare_c33_low B2 spare_c33_low}}
  {spare_c33_aoi21 AOI21x1_ASAP7_75t_R 36450 160650 FS {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_oai21 OAI21x1_ASAP7_75t_R 37962 160920 N {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_buf4 BUFx4_ASAP7_75t_R 37260 163080 N {A spare_c33_high}}
  {spare_c33_inv4 INVx4_ASAP7_75t_R 36882 162270 FS {A spare_c33_high}}
  {spare_c33_nand2 NAND2x1_ASAP7_75t_R 38070 162540 N {A spare_c33_high B spare_c33_high}}
  {spare_c33_nor2 NOR2x1_ASAP7_75t_R 37854 160650 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_and2 AND2x2_ASAP7_75t_R 35964 162810 FS {A spare_c33_high B spare_c33_high}}
  {spare_c33_or2 OR2x2_ASAP7_75t_R 37908 162810 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_buf2 BUFx2_ASAP7_75t_R 38556 161190 FS {A spare_c33_high}}
  {spare_c33_inv1 INVx1_ASAP7_75t_R 36234 161730 FS {A spare_c33_high}}
  {spare_c33_tiehi TIEHIx1_ASAP7_75t_R 37638 162270 FS {H spare_c33_high}}
  {spare_c33_tielo TIELOx1_ASAP7_75t_R 36558 162540 N {L spare_c33_low}}
  {spare_c34_dff0 SDFHx1_ASAP7_75t_R 1188 175770 FS {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_dff1 SDFHx1_ASAP7_75t_R 1188 175500 N {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_icg ICGx1_ASAP7_75t_R 1404 175230 FS {CLK spare_c34_low ENA spare_c34_low SE spare_c34_low}}
  {spare_c34_xor2 XOR2x1_ASAP7_75t_R 1944 176040 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_xnor2 XNOR2x1_ASAP7_75t_R 1566 174960 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_ao22 AO22x1_ASAP7_75t_R 1188 176040 N {A1 spare_c34_low A2 spare_c34_low B1 spare_c34_low B2 spare_c34_low}}
  {spare_c34_aoi21 AOI21x1_ASAP7_75t_R 1350 176310 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_oai21 OAI21x1_ASAP7_75t_R 2538 175770 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_buf4 BUFx4_ASAP7_75t_R 2052 176310 FS {A spare_c34_high}}
  {spare_c34_inv4 INVx4_ASAP7_75t_R 1404 176580 N {A spare_c34_high}}
  {spare_c34_nand2 NAND2x1_ASAP7_75t_R 2538 175500 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_nor2 NOR2x1_ASAP7_75t_R 1728 174690 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_and2 AND2x2_ASAP7_75t_R 2592 176040 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_or2 OR2x2_ASAP7_75t_R 2106 176580 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_buf2 BUFx2_ASAP7_75t_R 2376 175230 FS {A spare_c34_high}}
  {spare_c34_inv1 INVx1_ASAP7_75t_R 1242 175230 FS {A spare_c34_high}}
  {spare_c34_tiehi TIEHIx1_ASAP7_75t_R 1188 176310 FS {H spare_c34_high}}
  {spare_c34_tielo TIELOx1_ASAP7_75t_R 2430 176310 FS {L spare_c34_low}}
  {spare_c35_dff0 SDFHx1_ASAP7_75t_R 23328 176580 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_dff1 SDFHx1_ASAP7_75t_R 21978 176580 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_icg ICGx1_ASAP7_75t_R 22518 176850 FS {CLK spare_c35_low ENA spare_c35_low SE spare_c35_low}}
  {spare_c35_xor2 XOR2x1_ASAP7_75t_R 23490 175770 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_xnor2 XNOR2x1_ASAP7_75t_R 23868 174960 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_ao22 AO22x1_ASAP7_75t_R 23652 175230 FS {A1 spare_c35_low A2 spare_c35_low B1 spare_c35_low B2 spare_c35_low}}
  {spare_c35_aoi21 AOI21x1_ASAP7_75t_R 25164 176040 N {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_oai21 OAI21x1_ASAP7_75t_R 22086 176850 FS {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_buf4 BUFx4_ASAP7_75t_R 23976 176040 N {A spare_c35_high}}
  {spare_c35_inv4 INVx4_ASAP7_75t_R 22302 176040 N {A spare_c35_high}}
  {spare_c35_nand2 NAND2x1_ASAP7_75t_R 21978 176310 FS {A spare_c35_high B spare_c35_high}}
  {spare_c35_nor2 NOR2x1_ASAP7_75t_R 21654 176580 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_and2 AND2x2_ASAP7_75t_R 26136 176580 N {A spare_c35_high B spare_c35_high}}
  {spare_c35_or2 OR2x2_ASAP7_75t_R 25596 176040 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_buf2 BUFx2_ASAP7_75t_R 25056 176310 FS {A spare_c35_high}}
  {spare_c35_inv1 INVx1_ASAP7_75t_R 23544 176310 FS {A spare_c35_high}}
  {spare_c35_tiehi TIEHIx1_ASAP7_75t_R 25866 176580 N {H spare_c35_high}}
  {spare_c35_tielo TIELOx1_ASAP7_75t_R 24516 174960 N {L spare_c35_low}}
  {spare_c36_dff0 SDFHx1_ASAP7_75t_R 47034 176310 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_dff1 SDFHx1_ASAP7_75t_R 47034 175230 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_icg ICGx1_ASAP7_75t_R 47196 175500 N {CLK spare_c36_low ENA spare_c36_low SE spare_c36_low}}
  {spare_c36_xor2 XOR2x1_ASAP7_75t_R 47682 175770 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_xnor2 XNOR2x1_ASAP7_75t_R 46386 176310 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_ao22 AO22x1_ASAP7_75t_R 46764 176040 N {A1 spare_c36_low A2 spare_c36_low B1 spare_c36_low B2 spare_c36_low}}
  {spare_c36_aoi21 AOI21x1_ASAP7_75t_R 46710 175770 FS {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_oai21 OAI21x1_ASAP7_75t_R 48330 175770 FS {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_buf4 BUFx4_ASAP7_75t_R 47520 174960 N {A spare_c36_high}}
  {spare_c36_inv4 INVx4_ASAP7_75t_R 46440 176040 N {A spare_c36_high}}
  {spare_c36_nand2 NAND2x1_ASAP7_75t_R 48600 176850 FS {A spare_c36_high B spare_c36_high}}
  {spare_c36_nor2 NOR2x1_ASAP7_75t_R 46386 175770 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_and2 AND2x2_ASAP7_75t_R 47898 174960 N {A spare_c36_high B spare_c36_high}}
  {spare_c36_or2 OR2x2_ASAP7_75t_R 48438 175500 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_buf2 BUFx2_ASAP7_75t_R 46170 176040 N {A spare_c36_high}}
  {spare_c36_inv1 INVx1_ASAP7_75t_R 47304 176580 N {A spare_c36_high}}
  {spare_c36_tiehi TIEHIx1_ASAP7_75t_R 46224 176310 FS {H spare_c36_high}}
  {spare_c36_tielo TIELOx1_ASAP7_75t_R 47034 175500 N {L spare_c36_low}}
  {spare_c37_dff0 SDFHx1_ASAP7_75t_R 31752 4590 FS {CLK spare_c37_low D spare_c37_low SE spare_c37_low SI spare_c37_low}}
  {spare_c37_dff1 SDFHx1_ASAP7_75t_R 33642 4050 FS {CLK spare_c37_low D spare_c37_low SE spare_c37_low SI spare_c37_low}}
  {spare_c37_icg ICGx1_ASAP7_75t_R 32130 4320 N {CLK spare_c37_low ENA spare_c37_low SE spare_c37_low}}
  {spare_c37_xor2 XOR2x1_ASAP7_75t_R 32454 5400 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_xnor2 XNOR2x1_ASAP7_75t_R 30834 4590 FS {A spare_c37_low B spare_c37_low}}
  {spare_c37_ao22 AO22x1_ASAP7_75t_R 31536 5400 N {A1 spare_c37_low A2 spare_c37_low B1 spare_c37_low B2 spare_c37_low}}
  {spare_c37_aoi21 AOI21x1_ASAP7_75t_R 32184 6210 FS {A1 spare_c37_high A2 spare_c37_high B spare_c37_high}}
  {spare_c37_oai21 OAI21x1_ASAP7_75t_R 30402 4590 FS {A1 spare_c37_high A2 spare_c37_high B spare_c37_high}}
  {spare_c37_buf4 BUFx4_ASAP7_75t_R 33804 4320 N {A spare_c37_high}}
  {spare_c37_inv4 INVx4_ASAP7_75t_R 32454 4860 N {A spare_c37_high}}
  {spare_c37_nand2 NAND2x1_ASAP7_75t_R 33102 4590 FS {A spare_c37_high B spare_c37_high}}
  {spare_c37_nor2 NOR2x1_ASAP7_75t_R 33102 5400 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_and2 AND2x2_ASAP7_75t_R 31212 5400 N {A spare_c37_high B spare_c37_high}}
  {spare_c37_or2 OR2x2_ASAP7_75t_R 32616 6210 FS {A spare_c37_low B spare_c37_low}}
  {spare_c37_buf2 BUFx2_ASAP7_75t_R 30834 4860 N {A spare_c37_high}}
  {spare_c37_inv1 INVx1_ASAP7_75t_R 33102 4320 N {A spare_c37_high}}
  {spare_c37_tiehi TIEHIx1_ASAP7_75t_R 31914 3780 N {H spare_c37_high}}
  {spare_c37_tielo TIELOx1_ASAP7_75t_R 32778 3510 FS {L spare_c37_low}}
}
