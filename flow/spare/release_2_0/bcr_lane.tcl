# Spare cells of bcr_lane
# Written by scripts/spare_plan.py from the start layout of bcr_lane; make spare-plan writes it again

# cluster, target x y, threshold flavour, kind, moved from the target (um)
set spare_clusters {
  {c00 25.036 106.671 SL {tight tracking} 0.84}
  {c01 24.889 164.336 SL {tight tracking} 0.57}
  {c02 28.860 78.817 SL {tight tracking} 0.29}
  {c03 27.960 135.954 SL {tight tracking} 0.91}
  {c04 1.080 1.080 R {lattice} 1.86}
  {c05 25.056 1.080 R {lattice} 8.73}
  {c06 49.032 1.080 R {lattice} 1.88}
  {c07 13.068 15.750 R {lattice} 1.17}
  {c08 37.044 15.750 R {lattice} 0.44}
  {c09 1.080 30.420 R {lattice} 1.03}
  {c10 25.056 30.420 R {lattice} 3.58}
  {c11 49.032 30.420 R {lattice} 3.64}
  {c12 13.068 45.090 R {lattice} 1.46}
  {c13 37.044 45.090 R {lattice} 0.20}
  {c14 1.080 59.760 R {lattice} 0.90}
  {c15 25.056 59.760 R {lattice} 0.44}
  {c16 49.032 59.760 R {lattice} 2.35}
  {c17 13.068 74.430 R {lattice} 0.33}
  {c18 37.044 74.430 R {lattice} 2.09}
  {c19 1.080 89.100 R {lattice} 3.11}
  {c20 25.056 89.100 R {lattice} 0.41}
  {c21 49.032 89.100 R {lattice} 1.93}
  {c22 13.068 103.770 R {lattice} 1.35}
  {c23 37.044 103.770 R {lattice} 0.81}
  {c24 1.080 118.440 R {lattice} 2.08}
  {c25 25.056 118.440 R {lattice} 1.30}
  {c26 49.032 118.440 R {lattice} 1.19}
  {c27 13.068 133.110 R {lattice} 0.56}
  {c28 37.044 133.110 R {lattice} 0.22}
  {c29 1.080 147.780 R {lattice} 0.99}
  {c30 25.056 147.780 R {lattice} 0.61}
  {c31 49.032 147.780 R {lattice} 2.34}
  {c32 13.068 162.450 R {lattice} 0.08}
  {c33 37.044 162.450 R {lattice} 1.55}
  {c34 1.080 177.120 R {lattice} 2.22}
  {c35 25.056 177.120 R {lattice} 2.26}
  {c36 49.032 177.120 R {lattice} 1.89}
}

# name, master, origin x y (database units), orientation, tie net of each input
set spare_cells {
  {spare_c00_dff0 SDFHx1_ASAP7_75t_SL 23868 106920 N {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_dff1 SDFHx1_ASAP7_75t_SL 23112 106110 FS {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_icg ICGx1_ASAP7_75t_SL 22896 106920 N {CLK spare_c00_low ENA spare_c00_low SE spare_c00_low}}
  {spare_c00_xor2 XOR2x1_ASAP7_75t_SL 23436 107190 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_xnor2 XNOR2x1_ASAP7_75t_SL 24300 108000 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_ao22 AO22x1_ASAP7_75t_SL 23490 106650 FS {A1 spare_c00_low A2 spare_c00_low B1 spare_c00_low B2 spare_c00_low}}
  {spare_c00_aoi21 AOI21x1_ASAP7_75t_SL 23652 107460 N {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_oai21 OAI21x1_ASAP7_75t_SL 23220 107460 N {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_buf4 BUFx4_ASAP7_75t_SL 25434 107460 N {A spare_c00_high}}
  {spare_c00_inv4 INVx4_ASAP7_75t_SL 25434 106380 N {A spare_c00_high}}
  {spare_c00_nand2 NAND2x1_ASAP7_75t_SL 24948 108000 N {A spare_c00_high B spare_c00_high}}
  {spare_c00_nor2 NOR2x1_ASAP7_75t_SL 24678 105570 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_and2 AND2x2_ASAP7_75t_SL 24030 105570 FS {A spare_c00_high B spare_c00_high}}
  {spare_c00_or2 OR2x2_ASAP7_75t_SL 24786 108270 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_buf2 BUFx2_ASAP7_75t_SL 24354 105840 N {A spare_c00_high}}
  {spare_c00_inv1 INVx1_ASAP7_75t_SL 24516 106650 FS {A spare_c00_high}}
  {spare_c00_tiehi TIEHIx1_ASAP7_75t_SL 24732 106110 FS {H spare_c00_high}}
  {spare_c00_tielo TIELOx1_ASAP7_75t_SL 25866 106920 N {L spare_c00_low}}
  {spare_c01_dff0 SDFHx1_ASAP7_75t_SL 24786 164970 FS {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_dff1 SDFHx1_ASAP7_75t_SL 24246 166860 N {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_icg ICGx1_ASAP7_75t_SL 25002 165240 N {CLK spare_c01_low ENA spare_c01_low SE spare_c01_low}}
  {spare_c01_xor2 XOR2x1_ASAP7_75t_SL 23976 164700 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_xnor2 XNOR2x1_ASAP7_75t_SL 23814 165240 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_ao22 AO22x1_ASAP7_75t_SL 26136 165240 N {A1 spare_c01_low A2 spare_c01_low B1 spare_c01_low B2 spare_c01_low}}
  {spare_c01_aoi21 AOI21x1_ASAP7_75t_SL 25542 163620 N {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_oai21 OAI21x1_ASAP7_75t_SL 23868 164430 FS {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_buf4 BUFx4_ASAP7_75t_SL 24840 163620 N {A spare_c01_high}}
  {spare_c01_inv4 INVx4_ASAP7_75t_SL 24084 164160 N {A spare_c01_high}}
  {spare_c01_nand2 NAND2x1_ASAP7_75t_SL 23760 165510 FS {A spare_c01_high B spare_c01_high}}
  {spare_c01_nor2 NOR2x1_ASAP7_75t_SL 25704 163080 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_and2 AND2x2_ASAP7_75t_SL 23544 164430 FS {A spare_c01_high B spare_c01_high}}
  {spare_c01_or2 OR2x2_ASAP7_75t_SL 25110 162810 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_buf2 BUFx2_ASAP7_75t_SL 24732 165240 N {A spare_c01_high}}
  {spare_c01_inv1 INVx1_ASAP7_75t_SL 26136 164970 FS {A spare_c01_high}}
  {spare_c01_tiehi TIEHIx1_ASAP7_75t_SL 25650 164430 FS {H spare_c01_high}}
  {spare_c01_tielo TIELOx1_ASAP7_75t_SL 25758 164160 N {L spare_c01_low}}
  {spare_c02_dff0 SDFHx1_ASAP7_75t_SL 28134 79110 FS {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_dff1 SDFHx1_ASAP7_75t_SL 28404 79920 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_icg ICGx1_ASAP7_75t_SL 28350 79650 FS {CLK spare_c02_low ENA spare_c02_low SE spare_c02_low}}
  {spare_c02_xor2 XOR2x1_ASAP7_75t_SL 28566 78570 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_xnor2 XNOR2x1_ASAP7_75t_SL 28944 78840 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_ao22 AO22x1_ASAP7_75t_SL 28890 79380 N {A1 spare_c02_low A2 spare_c02_low B1 spare_c02_low B2 spare_c02_low}}
  {spare_c02_aoi21 AOI21x1_ASAP7_75t_SL 28188 78840 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_oai21 OAI21x1_ASAP7_75t_SL 28674 78300 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_buf4 BUFx4_ASAP7_75t_SL 27810 78840 N {A spare_c02_high}}
  {spare_c02_inv4 INVx4_ASAP7_75t_SL 29106 78300 N {A spare_c02_high}}
  {spare_c02_nand2 NAND2x1_ASAP7_75t_SL 28620 77760 N {A spare_c02_high B spare_c02_high}}
  {spare_c02_nor2 NOR2x1_ASAP7_75t_SL 27486 78840 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_and2 AND2x2_ASAP7_75t_SL 29160 80190 FS {A spare_c02_high B spare_c02_high}}
  {spare_c02_or2 OR2x2_ASAP7_75t_SL 29430 78300 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_buf2 BUFx2_ASAP7_75t_SL 29214 78570 FS {A spare_c02_high}}
  {spare_c02_inv1 INVx1_ASAP7_75t_SL 29592 78840 N {A spare_c02_high}}
  {spare_c02_tiehi TIEHIx1_ASAP7_75t_SL 29322 79650 FS {H spare_c02_high}}
  {spare_c02_tielo TIELOx1_ASAP7_75t_SL 28944 77760 N {L spare_c02_low}}
  {spare_c03_dff0 SDFHx1_ASAP7_75t_SL 26676 136080 N {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_dff1 SDFHx1_ASAP7_75t_SL 25704 135270 FS {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_icg ICGx1_ASAP7_75t_SL 26730 137430 FS {CLK spare_c03_low ENA spare_c03_low SE spare_c03_low}}
  {spare_c03_xor2 XOR2x1_ASAP7_75t_SL 27108 134730 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_xnor2 XNOR2x1_ASAP7_75t_SL 26622 137160 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_ao22 AO22x1_ASAP7_75t_SL 27000 135810 FS {A1 spare_c03_low A2 spare_c03_low B1 spare_c03_low B2 spare_c03_low}}
  {spare_c03_aoi21 AOI21x1_ASAP7_75t_SL 27162 136350 FS {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_oai21 OAI21x1_ASAP7_75t_SL 27108 134460 N {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_buf4 BUFx4_ASAP7_75t_SL 28836 135810 FS {A spare_c03_high}}
  {spare_c03_inv4 INVx4_ASAP7_75t_SL 27756 134730 FS {A spare_c03_high}}
  {spare_c03_nand2 NAND2x1_ASAP7_75t_SL 26298 137160 N {A spare_c03_high B spare_c03_high}}
  {spare_c03_nor2 NOR2x1_ASAP7_75t_SL 28350 135270 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_and2 AND2x2_ASAP7_75t_SL 25434 136350 FS {A spare_c03_high B spare_c03_high}}
  {spare_c03_or2 OR2x2_ASAP7_75t_SL 25704 136620 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_buf2 BUFx2_ASAP7_75t_SL 26838 134460 N {A spare_c03_high}}
  {spare_c03_inv1 INVx1_ASAP7_75t_SL 26514 136080 N {A spare_c03_high}}
  {spare_c03_tiehi TIEHIx1_ASAP7_75t_SL 28188 136350 FS {H spare_c03_high}}
  {spare_c03_tielo TIELOx1_ASAP7_75t_SL 25866 136080 N {L spare_c03_low}}
  {spare_c04_dff0 SDFHx1_ASAP7_75t_R 1188 1080 N {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_dff1 SDFHx1_ASAP7_75t_R 1188 1350 FS {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_icg ICGx1_ASAP7_75t_R 1404 1620 N {CLK spare_c04_low ENA spare_c04_low SE spare_c04_low}}
  {spare_c04_xor2 XOR2x1_ASAP7_75t_R 1566 1890 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_xnor2 XNOR2x1_ASAP7_75t_R 2538 1080 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_ao22 AO22x1_ASAP7_75t_R 1566 2160 N {A1 spare_c04_low A2 spare_c04_low B1 spare_c04_low B2 spare_c04_low}}
  {spare_c04_aoi21 AOI21x1_ASAP7_75t_R 2538 1350 FS {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_oai21 OAI21x1_ASAP7_75t_R 2214 1890 FS {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_buf4 BUFx4_ASAP7_75t_R 1188 1890 FS {A spare_c04_high}}
  {spare_c04_inv4 INVx4_ASAP7_75t_R 1728 2430 FS {A spare_c04_high}}
  {spare_c04_nand2 NAND2x1_ASAP7_75t_R 3186 1080 N {A spare_c04_high B spare_c04_high}}
  {spare_c04_nor2 NOR2x1_ASAP7_75t_R 2970 1350 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_and2 AND2x2_ASAP7_75t_R 1242 2160 N {A spare_c04_high B spare_c04_high}}
  {spare_c04_or2 OR2x2_ASAP7_75t_R 1728 2700 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_buf2 BUFx2_ASAP7_75t_R 1458 2430 FS {A spare_c04_high}}
  {spare_c04_inv1 INVx1_ASAP7_75t_R 1242 1620 N {A spare_c04_high}}
  {spare_c04_tiehi TIEHIx1_ASAP7_75t_R 2376 1620 N {H spare_c04_high}}
  {spare_c04_tielo TIELOx1_ASAP7_75t_R 2808 1620 N {L spare_c04_low}}
  {spare_c05_dff0 SDFHx1_ASAP7_75t_R 18900 3510 FS {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_dff1 SDFHx1_ASAP7_75t_R 17982 3780 N {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_icg ICGx1_ASAP7_75t_R 17010 3780 N {CLK spare_c05_low ENA spare_c05_low SE spare_c05_low}}
  {spare_c05_xor2 XOR2x1_ASAP7_75t_R 18414 4590 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_xnor2 XNOR2x1_ASAP7_75t_R 18090 2700 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_ao22 AO22x1_ASAP7_75t_R 18198 3240 N {A1 spare_c05_low A2 spare_c05_low B1 spare_c05_low B2 spare_c05_low}}
  {spare_c05_aoi21 AOI21x1_ASAP7_75t_R 18252 4050 FS {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_oai21 OAI21x1_ASAP7_75t_R 18252 4320 N {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_buf4 BUFx4_ASAP7_75t_R 18738 2160 N {A spare_c05_high}}
  {spare_c05_inv4 INVx4_ASAP7_75t_R 18576 3510 FS {A spare_c05_high}}
  {spare_c05_nand2 NAND2x1_ASAP7_75t_R 18954 1890 FS {A spare_c05_high B spare_c05_high}}
  {spare_c05_nor2 NOR2x1_ASAP7_75t_R 18360 2430 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_and2 AND2x2_ASAP7_75t_R 19386 5670 FS {A spare_c05_high B spare_c05_high}}
  {spare_c05_or2 OR2x2_ASAP7_75t_R 17712 2970 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_buf2 BUFx2_ASAP7_75t_R 18576 4860 N {A spare_c05_high}}
  {spare_c05_inv1 INVx1_ASAP7_75t_R 20034 4320 N {A spare_c05_high}}
  {spare_c05_tiehi TIEHIx1_ASAP7_75t_R 20088 2700 N {H spare_c05_high}}
  {spare_c05_tielo TIELOx1_ASAP7_75t_R 19440 2160 N {L spare_c05_low}}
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
  {spare_c07_dff0 SDFHx1_ASAP7_75t_R 12744 14580 N {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_dff1 SDFHx1_ASAP7_75t_R 11934 13770 FS {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_icg ICGx1_ASAP7_75t_R 14094 14580 N {CLK spare_c07_low ENA spare_c07_low SE spare_c07_low}}
  {spare_c07_xor2 XOR2x1_ASAP7_75t_R 11664 14580 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_xnor2 XNOR2x1_ASAP7_75t_R 13176 16200 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_ao22 AO22x1_ASAP7_75t_R 12960 14850 FS {A1 spare_c07_low A2 spare_c07_low B1 spare_c07_low B2 spare_c07_low}}
  {spare_c07_aoi21 AOI21x1_ASAP7_75t_R 13122 15120 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_oai21 OAI21x1_ASAP7_75t_R 12852 15660 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_buf4 BUFx4_ASAP7_75t_R 12906 13230 FS {A spare_c07_high}}
  {spare_c07_inv4 INVx4_ASAP7_75t_R 13176 14040 N {A spare_c07_high}}
  {spare_c07_nand2 NAND2x1_ASAP7_75t_R 12960 15930 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_nor2 NOR2x1_ASAP7_75t_R 13176 12960 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_and2 AND2x2_ASAP7_75t_R 14148 15390 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_or2 OR2x2_ASAP7_75t_R 15066 14580 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_buf2 BUFx2_ASAP7_75t_R 11394 14580 N {A spare_c07_high}}
  {spare_c07_inv1 INVx1_ASAP7_75t_R 13068 14310 FS {A spare_c07_high}}
  {spare_c07_tiehi TIEHIx1_ASAP7_75t_R 13230 13500 N {H spare_c07_high}}
  {spare_c07_tielo TIELOx1_ASAP7_75t_R 12798 15930 FS {L spare_c07_low}}
  {spare_c08_dff0 SDFHx1_ASAP7_75t_R 36234 15390 FS {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_dff1 SDFHx1_ASAP7_75t_R 36234 16200 N {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_icg ICGx1_ASAP7_75t_R 36666 14850 FS {CLK spare_c08_low ENA spare_c08_low SE spare_c08_low}}
  {spare_c08_xor2 XOR2x1_ASAP7_75t_R 36558 14040 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_xnor2 XNOR2x1_ASAP7_75t_R 36558 17010 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_ao22 AO22x1_ASAP7_75t_R 35748 15390 FS {A1 spare_c08_low A2 spare_c08_low B1 spare_c08_low B2 spare_c08_low}}
  {spare_c08_aoi21 AOI21x1_ASAP7_75t_R 38124 15660 N {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_oai21 OAI21x1_ASAP7_75t_R 37584 16200 N {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_buf4 BUFx4_ASAP7_75t_R 36018 14310 FS {A spare_c08_high}}
  {spare_c08_inv4 INVx4_ASAP7_75t_R 35910 16200 N {A spare_c08_high}}
  {spare_c08_nand2 NAND2x1_ASAP7_75t_R 36882 13770 FS {A spare_c08_high B spare_c08_high}}
  {spare_c08_nor2 NOR2x1_ASAP7_75t_R 37854 14580 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_and2 AND2x2_ASAP7_75t_R 34776 15390 FS {A spare_c08_high B spare_c08_high}}
  {spare_c08_or2 OR2x2_ASAP7_75t_R 38232 14850 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_buf2 BUFx2_ASAP7_75t_R 36234 14580 N {A spare_c08_high}}
  {spare_c08_inv1 INVx1_ASAP7_75t_R 37638 14850 FS {A spare_c08_high}}
  {spare_c08_tiehi TIEHIx1_ASAP7_75t_R 37638 15930 FS {H spare_c08_high}}
  {spare_c08_tielo TIELOx1_ASAP7_75t_R 37206 14040 N {L spare_c08_low}}
  {spare_c09_dff0 SDFHx1_ASAP7_75t_R 1188 29970 FS {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_dff1 SDFHx1_ASAP7_75t_R 1188 31050 FS {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_icg ICGx1_ASAP7_75t_R 1404 29700 N {CLK spare_c09_low ENA spare_c09_low SE spare_c09_low}}
  {spare_c09_xor2 XOR2x1_ASAP7_75t_R 1566 30240 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_xnor2 XNOR2x1_ASAP7_75t_R 1566 29430 FS {A spare_c09_low B spare_c09_low}}
  {spare_c09_ao22 AO22x1_ASAP7_75t_R 1620 30510 FS {A1 spare_c09_low A2 spare_c09_low B1 spare_c09_low B2 spare_c09_low}}
  {spare_c09_aoi21 AOI21x1_ASAP7_75t_R 1674 29160 N {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_oai21 OAI21x1_ASAP7_75t_R 1674 30780 N {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_buf4 BUFx4_ASAP7_75t_R 1188 30240 N {A spare_c09_high}}
  {spare_c09_inv4 INVx4_ASAP7_75t_R 2106 30510 FS {A spare_c09_high}}
  {spare_c09_nand2 NAND2x1_ASAP7_75t_R 1296 30510 FS {A spare_c09_high B spare_c09_high}}
  {spare_c09_nor2 NOR2x1_ASAP7_75t_R 1242 29430 FS {A spare_c09_low B spare_c09_low}}
  {spare_c09_and2 AND2x2_ASAP7_75t_R 1728 28890 FS {A spare_c09_high B spare_c09_high}}
  {spare_c09_or2 OR2x2_ASAP7_75t_R 1350 29160 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_buf2 BUFx2_ASAP7_75t_R 2214 30240 N {A spare_c09_high}}
  {spare_c09_inv1 INVx1_ASAP7_75t_R 1242 29700 N {A spare_c09_high}}
  {spare_c09_tiehi TIEHIx1_ASAP7_75t_R 2214 29430 FS {H spare_c09_high}}
  {spare_c09_tielo TIELOx1_ASAP7_75t_R 1512 30780 N {L spare_c09_low}}
  {spare_c10_dff0 SDFHx1_ASAP7_75t_R 24354 33480 N {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_dff1 SDFHx1_ASAP7_75t_R 24354 33750 FS {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_icg ICGx1_ASAP7_75t_R 24300 32670 FS {CLK spare_c10_low ENA spare_c10_low SE spare_c10_low}}
  {spare_c10_xor2 XOR2x1_ASAP7_75t_R 24030 34020 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_xnor2 XNOR2x1_ASAP7_75t_R 23706 33210 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_ao22 AO22x1_ASAP7_75t_R 23868 33750 FS {A1 spare_c10_low A2 spare_c10_low B1 spare_c10_low B2 spare_c10_low}}
  {spare_c10_aoi21 AOI21x1_ASAP7_75t_R 23922 33480 N {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_oai21 OAI21x1_ASAP7_75t_R 25704 33750 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_buf4 BUFx4_ASAP7_75t_R 26136 33480 N {A spare_c10_high}}
  {spare_c10_inv4 INVx4_ASAP7_75t_R 25704 33480 N {A spare_c10_high}}
  {spare_c10_nand2 NAND2x1_ASAP7_75t_R 24192 34290 FS {A spare_c10_high B spare_c10_high}}
  {spare_c10_nor2 NOR2x1_ASAP7_75t_R 23544 33750 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_and2 AND2x2_ASAP7_75t_R 26136 33750 FS {A spare_c10_high B spare_c10_high}}
  {spare_c10_or2 OR2x2_ASAP7_75t_R 23760 32940 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_buf2 BUFx2_ASAP7_75t_R 26514 33480 N {A spare_c10_high}}
  {spare_c10_inv1 INVx1_ASAP7_75t_R 23868 34020 N {A spare_c10_high}}
  {spare_c10_tiehi TIEHIx1_ASAP7_75t_R 24948 35100 N {H spare_c10_high}}
  {spare_c10_tielo TIELOx1_ASAP7_75t_R 23544 33210 FS {L spare_c10_low}}
  {spare_c11_dff0 SDFHx1_ASAP7_75t_R 46872 32130 FS {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_dff1 SDFHx1_ASAP7_75t_R 47358 36180 N {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_icg ICGx1_ASAP7_75t_R 47952 32400 N {CLK spare_c11_low ENA spare_c11_low SE spare_c11_low}}
  {spare_c11_xor2 XOR2x1_ASAP7_75t_R 47466 31050 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_xnor2 XNOR2x1_ASAP7_75t_R 46710 33210 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_ao22 AO22x1_ASAP7_75t_R 45738 32130 FS {A1 spare_c11_low A2 spare_c11_low B1 spare_c11_low B2 spare_c11_low}}
  {spare_c11_aoi21 AOI21x1_ASAP7_75t_R 46116 32400 N {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_oai21 OAI21x1_ASAP7_75t_R 46548 31320 N {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_buf4 BUFx4_ASAP7_75t_R 48384 32670 FS {A spare_c11_high}}
  {spare_c11_inv4 INVx4_ASAP7_75t_R 47412 30510 FS {A spare_c11_high}}
  {spare_c11_nand2 NAND2x1_ASAP7_75t_R 47034 33480 N {A spare_c11_high B spare_c11_high}}
  {spare_c11_nor2 NOR2x1_ASAP7_75t_R 48384 32940 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_and2 AND2x2_ASAP7_75t_R 45414 32130 FS {A spare_c11_high B spare_c11_high}}
  {spare_c11_or2 OR2x2_ASAP7_75t_R 47088 30240 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_buf2 BUFx2_ASAP7_75t_R 48654 32130 FS {A spare_c11_high}}
  {spare_c11_inv1 INVx1_ASAP7_75t_R 46710 32130 FS {A spare_c11_high}}
  {spare_c11_tiehi TIEHIx1_ASAP7_75t_R 47574 33750 FS {H spare_c11_high}}
  {spare_c11_tielo TIELOx1_ASAP7_75t_R 47250 30510 FS {L spare_c11_low}}
  {spare_c12_dff0 SDFHx1_ASAP7_75t_R 12636 45900 N {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_dff1 SDFHx1_ASAP7_75t_R 11934 46440 N {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_icg ICGx1_ASAP7_75t_R 13176 45360 N {CLK spare_c12_low ENA spare_c12_low SE spare_c12_low}}
  {spare_c12_xor2 XOR2x1_ASAP7_75t_R 13176 45630 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_xnor2 XNOR2x1_ASAP7_75t_R 12636 46170 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_ao22 AO22x1_ASAP7_75t_R 12960 45090 FS {A1 spare_c12_low A2 spare_c12_low B1 spare_c12_low B2 spare_c12_low}}
  {spare_c12_aoi21 AOI21x1_ASAP7_75t_R 13986 45900 N {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_oai21 OAI21x1_ASAP7_75t_R 13176 46710 FS {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_buf4 BUFx4_ASAP7_75t_R 13176 46980 N {A spare_c12_high}}
  {spare_c12_inv4 INVx4_ASAP7_75t_R 13608 46710 FS {A spare_c12_high}}
  {spare_c12_nand2 NAND2x1_ASAP7_75t_R 12636 45090 FS {A spare_c12_high B spare_c12_high}}
  {spare_c12_nor2 NOR2x1_ASAP7_75t_R 13176 47250 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_and2 AND2x2_ASAP7_75t_R 13554 46980 N {A spare_c12_high B spare_c12_high}}
  {spare_c12_or2 OR2x2_ASAP7_75t_R 14688 45900 N {A spare_c12_low B spare_c12_low}}
  {spare_c12_buf2 BUFx2_ASAP7_75t_R 12366 46170 FS {A spare_c12_high}}
  {spare_c12_inv1 INVx1_ASAP7_75t_R 13824 45630 FS {A spare_c12_high}}
  {spare_c12_tiehi TIEHIx1_ASAP7_75t_R 13230 44820 N {H spare_c12_high}}
  {spare_c12_tielo TIELOx1_ASAP7_75t_R 14148 45360 N {L spare_c12_low}}
  {spare_c13_dff0 SDFHx1_ASAP7_75t_R 36396 44820 N {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_dff1 SDFHx1_ASAP7_75t_R 35046 44820 N {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_icg ICGx1_ASAP7_75t_R 36234 44280 N {CLK spare_c13_low ENA spare_c13_low SE spare_c13_low}}
  {spare_c13_xor2 XOR2x1_ASAP7_75t_R 37746 44820 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_xnor2 XNOR2x1_ASAP7_75t_R 36720 45900 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_ao22 AO22x1_ASAP7_75t_R 35910 45090 FS {A1 spare_c13_low A2 spare_c13_low B1 spare_c13_low B2 spare_c13_low}}
  {spare_c13_aoi21 AOI21x1_ASAP7_75t_R 36612 45630 FS {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_oai21 OAI21x1_ASAP7_75t_R 37746 45090 FS {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_buf4 BUFx4_ASAP7_75t_R 37206 45630 FS {A spare_c13_high}}
  {spare_c13_inv4 INVx4_ASAP7_75t_R 37908 44550 FS {A spare_c13_high}}
  {spare_c13_nand2 NAND2x1_ASAP7_75t_R 36612 43740 N {A spare_c13_high B spare_c13_high}}
  {spare_c13_nor2 NOR2x1_ASAP7_75t_R 36936 46170 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_and2 AND2x2_ASAP7_75t_R 38394 44820 N {A spare_c13_high B spare_c13_high}}
  {spare_c13_or2 OR2x2_ASAP7_75t_R 38178 45090 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_buf2 BUFx2_ASAP7_75t_R 38232 44550 FS {A spare_c13_high}}
  {spare_c13_inv1 INVx1_ASAP7_75t_R 37206 45360 N {A spare_c13_high}}
  {spare_c13_tiehi TIEHIx1_ASAP7_75t_R 36234 44550 FS {H spare_c13_high}}
  {spare_c13_tielo TIELOx1_ASAP7_75t_R 35748 45090 FS {L spare_c13_low}}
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
  {spare_c15_dff0 SDFHx1_ASAP7_75t_R 24354 59400 N {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_dff1 SDFHx1_ASAP7_75t_R 24462 59940 N {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_icg ICGx1_ASAP7_75t_R 24192 59130 FS {CLK spare_c15_low ENA spare_c15_low SE spare_c15_low}}
  {spare_c15_xor2 XOR2x1_ASAP7_75t_R 24462 59670 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_xnor2 XNOR2x1_ASAP7_75t_R 24732 58590 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_ao22 AO22x1_ASAP7_75t_R 23868 59400 N {A1 spare_c15_low A2 spare_c15_low B1 spare_c15_low B2 spare_c15_low}}
  {spare_c15_aoi21 AOI21x1_ASAP7_75t_R 25434 59670 FS {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_oai21 OAI21x1_ASAP7_75t_R 24030 59670 FS {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_buf4 BUFx4_ASAP7_75t_R 25002 60210 FS {A spare_c15_high}}
  {spare_c15_inv4 INVx4_ASAP7_75t_R 25704 59400 N {A spare_c15_high}}
  {spare_c15_nand2 NAND2x1_ASAP7_75t_R 25488 59130 FS {A spare_c15_high B spare_c15_high}}
  {spare_c15_nor2 NOR2x1_ASAP7_75t_R 24894 58320 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_and2 AND2x2_ASAP7_75t_R 23868 59130 FS {A spare_c15_high B spare_c15_high}}
  {spare_c15_or2 OR2x2_ASAP7_75t_R 25866 59670 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_buf2 BUFx2_ASAP7_75t_R 23598 59400 N {A spare_c15_high}}
  {spare_c15_inv1 INVx1_ASAP7_75t_R 25488 58860 N {A spare_c15_high}}
  {spare_c15_tiehi TIEHIx1_ASAP7_75t_R 24570 58590 FS {H spare_c15_high}}
  {spare_c15_tielo TIELOx1_ASAP7_75t_R 25218 58320 N {L spare_c15_low}}
  {spare_c16_dff0 SDFHx1_ASAP7_75t_R 46440 59400 N {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_dff1 SDFHx1_ASAP7_75t_R 44712 57240 N {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_icg ICGx1_ASAP7_75t_R 46872 58320 N {CLK spare_c16_low ENA spare_c16_low SE spare_c16_low}}
  {spare_c16_xor2 XOR2x1_ASAP7_75t_R 46764 59670 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_xnor2 XNOR2x1_ASAP7_75t_R 45792 59400 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_ao22 AO22x1_ASAP7_75t_R 47196 58590 FS {A1 spare_c16_low A2 spare_c16_low B1 spare_c16_low B2 spare_c16_low}}
  {spare_c16_aoi21 AOI21x1_ASAP7_75t_R 47196 60480 N {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_oai21 OAI21x1_ASAP7_75t_R 45954 59940 N {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_buf4 BUFx4_ASAP7_75t_R 45468 59130 FS {A spare_c16_high}}
  {spare_c16_inv4 INVx4_ASAP7_75t_R 46440 60210 FS {A spare_c16_high}}
  {spare_c16_nand2 NAND2x1_ASAP7_75t_R 47628 60480 N {A spare_c16_high B spare_c16_high}}
  {spare_c16_nor2 NOR2x1_ASAP7_75t_R 48492 59130 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_and2 AND2x2_ASAP7_75t_R 46710 57780 N {A spare_c16_high B spare_c16_high}}
  {spare_c16_or2 OR2x2_ASAP7_75t_R 45630 59940 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_buf2 BUFx2_ASAP7_75t_R 46710 60750 FS {A spare_c16_high}}
  {spare_c16_inv1 INVx1_ASAP7_75t_R 47142 59940 N {A spare_c16_high}}
  {spare_c16_tiehi TIEHIx1_ASAP7_75t_R 46602 59670 FS {H spare_c16_high}}
  {spare_c16_tielo TIELOx1_ASAP7_75t_R 46926 60210 FS {L spare_c16_low}}
  {spare_c17_dff0 SDFHx1_ASAP7_75t_R 12366 74520 N {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_dff1 SDFHx1_ASAP7_75t_R 13014 75060 N {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_icg ICGx1_ASAP7_75t_R 13176 75600 N {CLK spare_c17_low ENA spare_c17_low SE spare_c17_low}}
  {spare_c17_xor2 XOR2x1_ASAP7_75t_R 12636 74250 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_xnor2 XNOR2x1_ASAP7_75t_R 13014 73980 N {A spare_c17_low B spare_c17_low}}
  {spare_c17_ao22 AO22x1_ASAP7_75t_R 12798 75330 FS {A1 spare_c17_low A2 spare_c17_low B1 spare_c17_low B2 spare_c17_low}}
  {spare_c17_aoi21 AOI21x1_ASAP7_75t_R 11934 74520 N {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_oai21 OAI21x1_ASAP7_75t_R 12258 75060 N {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_buf4 BUFx4_ASAP7_75t_R 14364 74520 N {A spare_c17_high}}
  {spare_c17_inv4 INVx4_ASAP7_75t_R 13716 74520 N {A spare_c17_high}}
  {spare_c17_nand2 NAND2x1_ASAP7_75t_R 12852 76140 N {A spare_c17_high B spare_c17_high}}
  {spare_c17_nor2 NOR2x1_ASAP7_75t_R 11502 74790 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_and2 AND2x2_ASAP7_75t_R 11934 73710 FS {A spare_c17_high B spare_c17_high}}
  {spare_c17_or2 OR2x2_ASAP7_75t_R 13824 73710 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_buf2 BUFx2_ASAP7_75t_R 13230 73710 FS {A spare_c17_high}}
  {spare_c17_inv1 INVx1_ASAP7_75t_R 13176 74790 FS {A spare_c17_high}}
  {spare_c17_tiehi TIEHIx1_ASAP7_75t_R 12636 73710 FS {H spare_c17_high}}
  {spare_c17_tielo TIELOx1_ASAP7_75t_R 13662 73980 N {L spare_c17_low}}
  {spare_c18_dff0 SDFHx1_ASAP7_75t_R 37206 73440 N {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_dff1 SDFHx1_ASAP7_75t_R 37206 71550 FS {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_icg ICGx1_ASAP7_75t_R 37206 74520 N {CLK spare_c18_low ENA spare_c18_low SE spare_c18_low}}
  {spare_c18_xor2 XOR2x1_ASAP7_75t_R 38556 73440 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_xnor2 XNOR2x1_ASAP7_75t_R 36396 73170 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_ao22 AO22x1_ASAP7_75t_R 37800 72360 N {A1 spare_c18_low A2 spare_c18_low B1 spare_c18_low B2 spare_c18_low}}
  {spare_c18_aoi21 AOI21x1_ASAP7_75t_R 36936 72900 N {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_oai21 OAI21x1_ASAP7_75t_R 38772 73980 N {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_buf4 BUFx4_ASAP7_75t_R 37800 71820 N {A spare_c18_high}}
  {spare_c18_inv4 INVx4_ASAP7_75t_R 36774 73980 N {A spare_c18_high}}
  {spare_c18_nand2 NAND2x1_ASAP7_75t_R 38718 72630 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_nor2 NOR2x1_ASAP7_75t_R 38448 72360 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_and2 AND2x2_ASAP7_75t_R 39312 73710 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_or2 OR2x2_ASAP7_75t_R 38124 75060 N {A spare_c18_low B spare_c18_low}}
  {spare_c18_buf2 BUFx2_ASAP7_75t_R 39204 73980 N {A spare_c18_high}}
  {spare_c18_inv1 INVx1_ASAP7_75t_R 39204 73440 N {A spare_c18_high}}
  {spare_c18_tiehi TIEHIx1_ASAP7_75t_R 37098 74250 FS {H spare_c18_high}}
  {spare_c18_tielo TIELOx1_ASAP7_75t_R 38610 74250 FS {L spare_c18_low}}
  {spare_c19_dff0 SDFHx1_ASAP7_75t_R 1188 91260 N {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_dff1 SDFHx1_ASAP7_75t_R 2970 90180 N {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_icg ICGx1_ASAP7_75t_R 1404 90990 FS {CLK spare_c19_low ENA spare_c19_low SE spare_c19_low}}
  {spare_c19_xor2 XOR2x1_ASAP7_75t_R 1566 90720 N {A spare_c19_low B spare_c19_low}}
  {spare_c19_xnor2 XNOR2x1_ASAP7_75t_R 1512 90450 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_ao22 AO22x1_ASAP7_75t_R 2538 91260 N {A1 spare_c19_low A2 spare_c19_low B1 spare_c19_low B2 spare_c19_low}}
  {spare_c19_aoi21 AOI21x1_ASAP7_75t_R 1512 92070 FS {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_oai21 OAI21x1_ASAP7_75t_R 1674 90180 N {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_buf4 BUFx4_ASAP7_75t_R 1188 90720 N {A spare_c19_high}}
  {spare_c19_inv4 INVx4_ASAP7_75t_R 1728 92340 N {A spare_c19_high}}
  {spare_c19_nand2 NAND2x1_ASAP7_75t_R 1188 92070 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_nor2 NOR2x1_ASAP7_75t_R 1188 90450 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_and2 AND2x2_ASAP7_75t_R 1728 92610 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_or2 OR2x2_ASAP7_75t_R 1404 92340 N {A spare_c19_low B spare_c19_low}}
  {spare_c19_buf2 BUFx2_ASAP7_75t_R 1998 91800 N {A spare_c19_high}}
  {spare_c19_inv1 INVx1_ASAP7_75t_R 1242 91530 FS {A spare_c19_high}}
  {spare_c19_tiehi TIEHIx1_ASAP7_75t_R 1242 90990 FS {H spare_c19_high}}
  {spare_c19_tielo TIELOx1_ASAP7_75t_R 2214 90720 N {L spare_c19_low}}
  {spare_c20_dff0 SDFHx1_ASAP7_75t_R 24354 89100 N {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_dff1 SDFHx1_ASAP7_75t_R 22950 88830 FS {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_icg ICGx1_ASAP7_75t_R 24732 90450 FS {CLK spare_c20_low ENA spare_c20_low SE spare_c20_low}}
  {spare_c20_xor2 XOR2x1_ASAP7_75t_R 24678 89640 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_xnor2 XNOR2x1_ASAP7_75t_R 26136 89100 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_ao22 AO22x1_ASAP7_75t_R 25434 88560 N {A1 spare_c20_low A2 spare_c20_low B1 spare_c20_low B2 spare_c20_low}}
  {spare_c20_aoi21 AOI21x1_ASAP7_75t_R 23814 89370 FS {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_oai21 OAI21x1_ASAP7_75t_R 23328 89100 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_buf4 BUFx4_ASAP7_75t_R 24948 88020 N {A spare_c20_high}}
  {spare_c20_inv4 INVx4_ASAP7_75t_R 25704 89100 N {A spare_c20_high}}
  {spare_c20_nand2 NAND2x1_ASAP7_75t_R 24300 88020 N {A spare_c20_high B spare_c20_high}}
  {spare_c20_nor2 NOR2x1_ASAP7_75t_R 24246 90180 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_and2 AND2x2_ASAP7_75t_R 25650 88020 N {A spare_c20_high B spare_c20_high}}
  {spare_c20_or2 OR2x2_ASAP7_75t_R 23004 89100 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_buf2 BUFx2_ASAP7_75t_R 24084 89100 N {A spare_c20_high}}
  {spare_c20_inv1 INVx1_ASAP7_75t_R 25650 88830 FS {A spare_c20_high}}
  {spare_c20_tiehi TIEHIx1_ASAP7_75t_R 24516 89640 N {H spare_c20_high}}
  {spare_c20_tielo TIELOx1_ASAP7_75t_R 24030 89640 N {L spare_c20_low}}
  {spare_c21_dff0 SDFHx1_ASAP7_75t_R 47574 89640 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_dff1 SDFHx1_ASAP7_75t_R 46116 88560 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_icg ICGx1_ASAP7_75t_R 47790 89370 FS {CLK spare_c21_low ENA spare_c21_low SE spare_c21_low}}
  {spare_c21_xor2 XOR2x1_ASAP7_75t_R 48276 90180 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_xnor2 XNOR2x1_ASAP7_75t_R 46710 90180 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_ao22 AO22x1_ASAP7_75t_R 46278 89640 N {A1 spare_c21_low A2 spare_c21_low B1 spare_c21_low B2 spare_c21_low}}
  {spare_c21_aoi21 AOI21x1_ASAP7_75t_R 47034 90450 FS {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_oai21 OAI21x1_ASAP7_75t_R 48276 91260 N {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_buf4 BUFx4_ASAP7_75t_R 48546 88560 N {A spare_c21_high}}
  {spare_c21_inv4 INVx4_ASAP7_75t_R 48276 89910 FS {A spare_c21_high}}
  {spare_c21_nand2 NAND2x1_ASAP7_75t_R 48546 88290 FS {A spare_c21_high B spare_c21_high}}
  {spare_c21_nor2 NOR2x1_ASAP7_75t_R 48060 91530 FS {A spare_c21_low B spare_c21_low}}
  {spare_c21_and2 AND2x2_ASAP7_75t_R 45954 89640 N {A spare_c21_high B spare_c21_high}}
  {spare_c21_or2 OR2x2_ASAP7_75t_R 47520 91260 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_buf2 BUFx2_ASAP7_75t_R 47304 89640 N {A spare_c21_high}}
  {spare_c21_inv1 INVx1_ASAP7_75t_R 48762 89370 FS {A spare_c21_high}}
  {spare_c21_tiehi TIEHIx1_ASAP7_75t_R 48762 89910 FS {H spare_c21_high}}
  {spare_c21_tielo TIELOx1_ASAP7_75t_R 48708 89100 N {L spare_c21_low}}
  {spare_c22_dff0 SDFHx1_ASAP7_75t_R 13176 104220 N {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_dff1 SDFHx1_ASAP7_75t_R 14418 103680 N {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_icg ICGx1_ASAP7_75t_R 13392 105030 FS {CLK spare_c22_low ENA spare_c22_low SE spare_c22_low}}
  {spare_c22_xor2 XOR2x1_ASAP7_75t_R 12636 104490 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_xnor2 XNOR2x1_ASAP7_75t_R 12798 103680 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_ao22 AO22x1_ASAP7_75t_R 13500 105300 N {A1 spare_c22_low A2 spare_c22_low B1 spare_c22_low B2 spare_c22_low}}
  {spare_c22_aoi21 AOI21x1_ASAP7_75t_R 14526 104220 N {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_oai21 OAI21x1_ASAP7_75t_R 12636 103950 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_buf4 BUFx4_ASAP7_75t_R 13608 102870 FS {A spare_c22_high}}
  {spare_c22_inv4 INVx4_ASAP7_75t_R 13770 103680 N {A spare_c22_high}}
  {spare_c22_nand2 NAND2x1_ASAP7_75t_R 12852 104760 N {A spare_c22_high B spare_c22_high}}
  {spare_c22_nor2 NOR2x1_ASAP7_75t_R 14310 103410 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_and2 AND2x2_ASAP7_75t_R 12960 103410 FS {A spare_c22_high B spare_c22_high}}
  {spare_c22_or2 OR2x2_ASAP7_75t_R 15012 104490 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_buf2 BUFx2_ASAP7_75t_R 13230 105300 N {A spare_c22_high}}
  {spare_c22_inv1 INVx1_ASAP7_75t_R 13446 103950 FS {A spare_c22_high}}
  {spare_c22_tiehi TIEHIx1_ASAP7_75t_R 13554 104760 N {H spare_c22_high}}
  {spare_c22_tielo TIELOx1_ASAP7_75t_R 13770 105570 FS {L spare_c22_low}}
  {spare_c23_dff0 SDFHx1_ASAP7_75t_R 36126 103140 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_dff1 SDFHx1_ASAP7_75t_R 36126 102600 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_icg ICGx1_ASAP7_75t_R 36180 104220 N {CLK spare_c23_low ENA spare_c23_low SE spare_c23_low}}
  {spare_c23_xor2 XOR2x1_ASAP7_75t_R 36126 103950 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_xnor2 XNOR2x1_ASAP7_75t_R 37314 104220 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_ao22 AO22x1_ASAP7_75t_R 35640 102600 N {A1 spare_c23_low A2 spare_c23_low B1 spare_c23_low B2 spare_c23_low}}
  {spare_c23_aoi21 AOI21x1_ASAP7_75t_R 37476 102600 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_oai21 OAI21x1_ASAP7_75t_R 36342 101790 FS {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_buf4 BUFx4_ASAP7_75t_R 35586 102330 FS {A spare_c23_high}}
  {spare_c23_inv4 INVx4_ASAP7_75t_R 35802 103140 N {A spare_c23_high}}
  {spare_c23_nand2 NAND2x1_ASAP7_75t_R 36612 101250 FS {A spare_c23_high B spare_c23_high}}
  {spare_c23_nor2 NOR2x1_ASAP7_75t_R 34938 103410 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_and2 AND2x2_ASAP7_75t_R 38286 103410 FS {A spare_c23_high B spare_c23_high}}
  {spare_c23_or2 OR2x2_ASAP7_75t_R 37044 101520 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_buf2 BUFx2_ASAP7_75t_R 37098 104490 FS {A spare_c23_high}}
  {spare_c23_inv1 INVx1_ASAP7_75t_R 37530 103410 FS {A spare_c23_high}}
  {spare_c23_tiehi TIEHIx1_ASAP7_75t_R 37260 103680 N {H spare_c23_high}}
  {spare_c23_tielo TIELOx1_ASAP7_75t_R 35964 103950 FS {L spare_c23_low}}
  {spare_c24_dff0 SDFHx1_ASAP7_75t_R 1188 119340 N {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_dff1 SDFHx1_ASAP7_75t_R 1188 119610 FS {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_icg ICGx1_ASAP7_75t_R 1404 119070 FS {CLK spare_c24_low ENA spare_c24_low SE spare_c24_low}}
  {spare_c24_xor2 XOR2x1_ASAP7_75t_R 1566 119880 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_xnor2 XNOR2x1_ASAP7_75t_R 1566 118800 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_ao22 AO22x1_ASAP7_75t_R 1620 120150 FS {A1 spare_c24_low A2 spare_c24_low B1 spare_c24_low B2 spare_c24_low}}
  {spare_c24_aoi21 AOI21x1_ASAP7_75t_R 2538 119340 N {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_oai21 OAI21x1_ASAP7_75t_R 1404 118530 FS {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_buf4 BUFx4_ASAP7_75t_R 1188 119880 N {A spare_c24_high}}
  {spare_c24_inv4 INVx4_ASAP7_75t_R 1242 118800 N {A spare_c24_high}}
  {spare_c24_nand2 NAND2x1_ASAP7_75t_R 2214 119880 N {A spare_c24_high B spare_c24_high}}
  {spare_c24_nor2 NOR2x1_ASAP7_75t_R 2538 119610 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_and2 AND2x2_ASAP7_75t_R 1728 120420 N {A spare_c24_high B spare_c24_high}}
  {spare_c24_or2 OR2x2_ASAP7_75t_R 2106 120150 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_buf2 BUFx2_ASAP7_75t_R 1350 120150 FS {A spare_c24_high}}
  {spare_c24_inv1 INVx1_ASAP7_75t_R 1242 119070 FS {A spare_c24_high}}
  {spare_c24_tiehi TIEHIx1_ASAP7_75t_R 2214 118800 N {H spare_c24_high}}
  {spare_c24_tielo TIELOx1_ASAP7_75t_R 1566 120420 N {L spare_c24_low}}
  {spare_c25_dff0 SDFHx1_ASAP7_75t_R 24894 117450 FS {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_dff1 SDFHx1_ASAP7_75t_R 21978 117450 FS {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_icg ICGx1_ASAP7_75t_R 24732 117720 N {CLK spare_c25_low ENA spare_c25_low SE spare_c25_low}}
  {spare_c25_xor2 XOR2x1_ASAP7_75t_R 25272 116100 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_xnor2 XNOR2x1_ASAP7_75t_R 23652 117450 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_ao22 AO22x1_ASAP7_75t_R 26190 116910 FS {A1 spare_c25_low A2 spare_c25_low B1 spare_c25_low B2 spare_c25_low}}
  {spare_c25_aoi21 AOI21x1_ASAP7_75t_R 26244 117450 FS {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_oai21 OAI21x1_ASAP7_75t_R 25974 118530 FS {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_buf4 BUFx4_ASAP7_75t_R 25488 119340 N {A spare_c25_high}}
  {spare_c25_inv4 INVx4_ASAP7_75t_R 25704 117180 N {A spare_c25_high}}
  {spare_c25_nand2 NAND2x1_ASAP7_75t_R 24084 117180 N {A spare_c25_high B spare_c25_high}}
  {spare_c25_nor2 NOR2x1_ASAP7_75t_R 26406 118530 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_and2 AND2x2_ASAP7_75t_R 26676 118260 N {A spare_c25_high B spare_c25_high}}
  {spare_c25_or2 OR2x2_ASAP7_75t_R 26136 116100 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_buf2 BUFx2_ASAP7_75t_R 25002 116100 N {A spare_c25_high}}
  {spare_c25_inv1 INVx1_ASAP7_75t_R 25218 117180 N {A spare_c25_high}}
  {spare_c25_tiehi TIEHIx1_ASAP7_75t_R 25380 116640 N {H spare_c25_high}}
  {spare_c25_tielo TIELOx1_ASAP7_75t_R 25488 118530 FS {L spare_c25_low}}
  {spare_c26_dff0 SDFHx1_ASAP7_75t_R 47574 117990 FS {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_dff1 SDFHx1_ASAP7_75t_R 47574 118800 N {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_icg ICGx1_ASAP7_75t_R 47736 116640 N {CLK spare_c26_low ENA spare_c26_low SE spare_c26_low}}
  {spare_c26_xor2 XOR2x1_ASAP7_75t_R 48060 118530 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_xnor2 XNOR2x1_ASAP7_75t_R 47952 119340 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_ao22 AO22x1_ASAP7_75t_R 48438 117720 N {A1 spare_c26_low A2 spare_c26_low B1 spare_c26_low B2 spare_c26_low}}
  {spare_c26_aoi21 AOI21x1_ASAP7_75t_R 48438 118260 N {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_oai21 OAI21x1_ASAP7_75t_R 47142 117990 FS {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_buf4 BUFx4_ASAP7_75t_R 48492 117180 N {A spare_c26_high}}
  {spare_c26_inv4 INVx4_ASAP7_75t_R 47790 117720 N {A spare_c26_high}}
  {spare_c26_nand2 NAND2x1_ASAP7_75t_R 47250 117450 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_nor2 NOR2x1_ASAP7_75t_R 48600 119070 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_and2 AND2x2_ASAP7_75t_R 48114 116370 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_or2 OR2x2_ASAP7_75t_R 46926 117450 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_buf2 BUFx2_ASAP7_75t_R 47520 118260 N {A spare_c26_high}}
  {spare_c26_inv1 INVx1_ASAP7_75t_R 48708 118530 FS {A spare_c26_high}}
  {spare_c26_tiehi TIEHIx1_ASAP7_75t_R 47034 118260 N {H spare_c26_high}}
  {spare_c26_tielo TIELOx1_ASAP7_75t_R 47790 119340 N {L spare_c26_low}}
  {spare_c27_dff0 SDFHx1_ASAP7_75t_R 11988 133110 FS {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_dff1 SDFHx1_ASAP7_75t_R 11394 132840 N {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_icg ICGx1_ASAP7_75t_R 12042 132570 FS {CLK spare_c27_low ENA spare_c27_low SE spare_c27_low}}
  {spare_c27_xor2 XOR2x1_ASAP7_75t_R 12798 133650 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_xnor2 XNOR2x1_ASAP7_75t_R 12528 132300 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_ao22 AO22x1_ASAP7_75t_R 12690 132030 FS {A1 spare_c27_low A2 spare_c27_low B1 spare_c27_low B2 spare_c27_low}}
  {spare_c27_aoi21 AOI21x1_ASAP7_75t_R 12096 133650 FS {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_oai21 OAI21x1_ASAP7_75t_R 11070 133110 FS {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_buf4 BUFx4_ASAP7_75t_R 12474 131760 N {A spare_c27_high}}
  {spare_c27_inv4 INVx4_ASAP7_75t_R 11664 133110 FS {A spare_c27_high}}
  {spare_c27_nand2 NAND2x1_ASAP7_75t_R 11718 132570 FS {A spare_c27_high B spare_c27_high}}
  {spare_c27_nor2 NOR2x1_ASAP7_75t_R 13446 133650 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_and2 AND2x2_ASAP7_75t_R 13230 133920 N {A spare_c27_high B spare_c27_high}}
  {spare_c27_or2 OR2x2_ASAP7_75t_R 12042 134190 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_buf2 BUFx2_ASAP7_75t_R 11394 133380 N {A spare_c27_high}}
  {spare_c27_inv1 INVx1_ASAP7_75t_R 13446 132840 N {A spare_c27_high}}
  {spare_c27_tiehi TIEHIx1_ASAP7_75t_R 13176 132300 N {H spare_c27_high}}
  {spare_c27_tielo TIELOx1_ASAP7_75t_R 12312 131760 N {L spare_c27_low}}
  {spare_c28_dff0 SDFHx1_ASAP7_75t_R 36396 133110 FS {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_dff1 SDFHx1_ASAP7_75t_R 36396 133380 N {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_icg ICGx1_ASAP7_75t_R 36612 132840 N {CLK spare_c28_low ENA spare_c28_low SE spare_c28_low}}
  {spare_c28_xor2 XOR2x1_ASAP7_75t_R 36720 133650 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_xnor2 XNOR2x1_ASAP7_75t_R 36720 132570 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_ao22 AO22x1_ASAP7_75t_R 36828 133920 N {A1 spare_c28_low A2 spare_c28_low B1 spare_c28_low B2 spare_c28_low}}
  {spare_c28_aoi21 AOI21x1_ASAP7_75t_R 36828 132300 N {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_oai21 OAI21x1_ASAP7_75t_R 35964 133110 FS {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_buf4 BUFx4_ASAP7_75t_R 37746 133110 FS {A spare_c28_high}}
  {spare_c28_inv4 INVx4_ASAP7_75t_R 36288 132840 N {A spare_c28_high}}
  {spare_c28_nand2 NAND2x1_ASAP7_75t_R 37584 132840 N {A spare_c28_high B spare_c28_high}}
  {spare_c28_nor2 NOR2x1_ASAP7_75t_R 37368 133650 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_and2 AND2x2_ASAP7_75t_R 37368 132570 FS {A spare_c28_high B spare_c28_high}}
  {spare_c28_or2 OR2x2_ASAP7_75t_R 36396 133650 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_buf2 BUFx2_ASAP7_75t_R 36450 132570 FS {A spare_c28_high}}
  {spare_c28_inv1 INVx1_ASAP7_75t_R 36234 133380 N {A spare_c28_high}}
  {spare_c28_tiehi TIEHIx1_ASAP7_75t_R 37746 133380 N {H spare_c28_high}}
  {spare_c28_tielo TIELOx1_ASAP7_75t_R 36990 134190 FS {L spare_c28_low}}
  {spare_c29_dff0 SDFHx1_ASAP7_75t_R 1188 147690 FS {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_dff1 SDFHx1_ASAP7_75t_R 1188 147420 N {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_icg ICGx1_ASAP7_75t_R 1404 147960 N {CLK spare_c29_low ENA spare_c29_low SE spare_c29_low}}
  {spare_c29_xor2 XOR2x1_ASAP7_75t_R 1566 147150 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_xnor2 XNOR2x1_ASAP7_75t_R 1566 148230 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_ao22 AO22x1_ASAP7_75t_R 1620 146880 N {A1 spare_c29_low A2 spare_c29_low B1 spare_c29_low B2 spare_c29_low}}
  {spare_c29_aoi21 AOI21x1_ASAP7_75t_R 1674 148500 N {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_oai21 OAI21x1_ASAP7_75t_R 2538 147690 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_buf4 BUFx4_ASAP7_75t_R 1188 147150 FS {A spare_c29_high}}
  {spare_c29_inv4 INVx4_ASAP7_75t_R 1242 148230 FS {A spare_c29_high}}
  {spare_c29_nand2 NAND2x1_ASAP7_75t_R 2214 147150 FS {A spare_c29_high B spare_c29_high}}
  {spare_c29_nor2 NOR2x1_ASAP7_75t_R 2214 148230 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_and2 AND2x2_ASAP7_75t_R 1728 146610 FS {A spare_c29_high B spare_c29_high}}
  {spare_c29_or2 OR2x2_ASAP7_75t_R 2538 147420 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_buf2 BUFx2_ASAP7_75t_R 2376 147960 N {A spare_c29_high}}
  {spare_c29_inv1 INVx1_ASAP7_75t_R 1242 147960 N {A spare_c29_high}}
  {spare_c29_tiehi TIEHIx1_ASAP7_75t_R 1512 148500 N {H spare_c29_high}}
  {spare_c29_tielo TIELOx1_ASAP7_75t_R 1782 148770 FS {L spare_c29_low}}
  {spare_c30_dff0 SDFHx1_ASAP7_75t_R 24354 147420 N {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_dff1 SDFHx1_ASAP7_75t_R 24354 146880 N {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_icg ICGx1_ASAP7_75t_R 23976 147150 FS {CLK spare_c30_low ENA spare_c30_low SE spare_c30_low}}
  {spare_c30_xor2 XOR2x1_ASAP7_75t_R 24732 146340 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_xnor2 XNOR2x1_ASAP7_75t_R 23490 147690 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_ao22 AO22x1_ASAP7_75t_R 24786 148230 FS {A1 spare_c30_low A2 spare_c30_low B1 spare_c30_low B2 spare_c30_low}}
  {spare_c30_aoi21 AOI21x1_ASAP7_75t_R 23922 147420 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_oai21 OAI21x1_ASAP7_75t_R 23922 146880 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_buf4 BUFx4_ASAP7_75t_R 23976 147960 N {A spare_c30_high}}
  {spare_c30_inv4 INVx4_ASAP7_75t_R 25704 147420 N {A spare_c30_high}}
  {spare_c30_nand2 NAND2x1_ASAP7_75t_R 25704 146880 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_nor2 NOR2x1_ASAP7_75t_R 25704 147960 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_and2 AND2x2_ASAP7_75t_R 25488 146610 FS {A spare_c30_high B spare_c30_high}}
  {spare_c30_or2 OR2x2_ASAP7_75t_R 23652 147150 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_buf2 BUFx2_ASAP7_75t_R 25380 146340 N {A spare_c30_high}}
  {spare_c30_inv1 INVx1_ASAP7_75t_R 26136 147420 N {A spare_c30_high}}
  {spare_c30_tiehi TIEHIx1_ASAP7_75t_R 24570 146340 N {H spare_c30_high}}
  {spare_c30_tielo TIELOx1_ASAP7_75t_R 25056 146070 FS {L spare_c30_low}}
  {spare_c31_dff0 SDFHx1_ASAP7_75t_R 46656 147960 N {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_dff1 SDFHx1_ASAP7_75t_R 45684 149850 FS {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_icg ICGx1_ASAP7_75t_R 44712 148500 N {CLK spare_c31_low ENA spare_c31_low SE spare_c31_low}}
  {spare_c31_xor2 XOR2x1_ASAP7_75t_R 46278 148230 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_xnor2 XNOR2x1_ASAP7_75t_R 46008 147960 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_ao22 AO22x1_ASAP7_75t_R 47466 147420 N {A1 spare_c31_low A2 spare_c31_low B1 spare_c31_low B2 spare_c31_low}}
  {spare_c31_aoi21 AOI21x1_ASAP7_75t_R 46656 148500 N {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_oai21 OAI21x1_ASAP7_75t_R 48330 147420 N {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_buf4 BUFx4_ASAP7_75t_R 47412 148500 N {A spare_c31_high}}
  {spare_c31_inv4 INVx4_ASAP7_75t_R 46818 147420 N {A spare_c31_high}}
  {spare_c31_nand2 NAND2x1_ASAP7_75t_R 48492 148500 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_nor2 NOR2x1_ASAP7_75t_R 45576 147690 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_and2 AND2x2_ASAP7_75t_R 45198 147960 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_or2 OR2x2_ASAP7_75t_R 46548 146610 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_buf2 BUFx2_ASAP7_75t_R 48654 147960 N {A spare_c31_high}}
  {spare_c31_inv1 INVx1_ASAP7_75t_R 47250 148230 FS {A spare_c31_high}}
  {spare_c31_tiehi TIEHIx1_ASAP7_75t_R 47466 148770 FS {H spare_c31_high}}
  {spare_c31_tielo TIELOx1_ASAP7_75t_R 47682 147150 FS {L spare_c31_low}}
  {spare_c32_dff0 SDFHx1_ASAP7_75t_R 12420 162270 FS {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_dff1 SDFHx1_ASAP7_75t_R 12906 161460 N {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_icg ICGx1_ASAP7_75t_R 12312 163080 N {CLK spare_c32_low ENA spare_c32_low SE spare_c32_low}}
  {spare_c32_xor2 XOR2x1_ASAP7_75t_R 13770 162270 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_xnor2 XNOR2x1_ASAP7_75t_R 13122 163350 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_ao22 AO22x1_ASAP7_75t_R 11826 162540 N {A1 spare_c32_low A2 spare_c32_low B1 spare_c32_low B2 spare_c32_low}}
  {spare_c32_aoi21 AOI21x1_ASAP7_75t_R 13176 161190 FS {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_oai21 OAI21x1_ASAP7_75t_R 13770 162810 FS {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_buf4 BUFx4_ASAP7_75t_R 12204 161460 N {A spare_c32_high}}
  {spare_c32_inv4 INVx4_ASAP7_75t_R 13608 161190 FS {A spare_c32_high}}
  {spare_c32_nand2 NAND2x1_ASAP7_75t_R 13770 163350 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_nor2 NOR2x1_ASAP7_75t_R 12960 164160 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_and2 AND2x2_ASAP7_75t_R 12636 160650 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_or2 OR2x2_ASAP7_75t_R 11502 162810 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_buf2 BUFx2_ASAP7_75t_R 11394 162000 N {A spare_c32_high}}
  {spare_c32_inv1 INVx1_ASAP7_75t_R 13176 162000 N {A spare_c32_high}}
  {spare_c32_tiehi TIEHIx1_ASAP7_75t_R 13176 162810 FS {H spare_c32_high}}
  {spare_c32_tielo TIELOx1_ASAP7_75t_R 13068 163620 N {L spare_c32_low}}
  {spare_c33_dff0 SDFHx1_ASAP7_75t_R 36126 161460 N {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_dff1 SDFHx1_ASAP7_75t_R 36126 160380 N {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_icg ICGx1_ASAP7_75t_R 35154 161460 N {CLK spare_c33_low ENA spare_c33_low SE spare_c33_low}}
  {spare_c33_xor2 XOR2x1_ASAP7_75t_R 36774 160920 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_xnor2 XNOR2x1_ASAP7_75t_R 35802 162000 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_ao22 AO22x1_ASAP7_75t_R 36342 161730 FS {A1 spare_c33_low A2 spare_c33_low B1 spare_c33_low B2 spare_c33_low}}
  {spare_c33_aoi21 AOI21x1_ASAP7_75t_R 35748 161190 FS {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_oai21 OAI21x1_ASAP7_75t_R 36018 160920 N {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_buf4 BUFx4_ASAP7_75t_R 36774 162270 FS {A spare_c33_high}}
  {spare_c33_inv4 INVx4_ASAP7_75t_R 36018 160650 FS {A spare_c33_high}}
  {spare_c33_nand2 NAND2x1_ASAP7_75t_R 36018 162270 FS {A spare_c33_high B spare_c33_high}}
  {spare_c33_nor2 NOR2x1_ASAP7_75t_R 35424 161190 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_and2 AND2x2_ASAP7_75t_R 35694 160920 N {A spare_c33_high B spare_c33_high}}
  {spare_c33_or2 OR2x2_ASAP7_75t_R 35694 162270 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_buf2 BUFx2_ASAP7_75t_R 35748 160650 FS {A spare_c33_high}}
  {spare_c33_inv1 INVx1_ASAP7_75t_R 37044 162810 FS {A spare_c33_high}}
  {spare_c33_tiehi TIEHIx1_ASAP7_75t_R 38178 161730 FS {H spare_c33_high}}
  {spare_c33_tielo TIELOx1_ASAP7_75t_R 36342 160110 FS {L spare_c33_low}}
  {spare_c34_dff0 SDFHx1_ASAP7_75t_R 1188 176040 N {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_dff1 SDFHx1_ASAP7_75t_R 1188 175770 FS {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_icg ICGx1_ASAP7_75t_R 1404 175500 N {CLK spare_c34_low ENA spare_c34_low SE spare_c34_low}}
  {spare_c34_xor2 XOR2x1_ASAP7_75t_R 1890 176310 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_xnor2 XNOR2x1_ASAP7_75t_R 1566 175230 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_ao22 AO22x1_ASAP7_75t_R 2538 176040 N {A1 spare_c34_low A2 spare_c34_low B1 spare_c34_low B2 spare_c34_low}}
  {spare_c34_aoi21 AOI21x1_ASAP7_75t_R 1188 176310 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_oai21 OAI21x1_ASAP7_75t_R 1674 174960 N {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_buf4 BUFx4_ASAP7_75t_R 2538 175770 FS {A spare_c34_high}}
  {spare_c34_inv4 INVx4_ASAP7_75t_R 2538 176310 FS {A spare_c34_high}}
  {spare_c34_nand2 NAND2x1_ASAP7_75t_R 2376 175500 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_nor2 NOR2x1_ASAP7_75t_R 1242 175230 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_and2 AND2x2_ASAP7_75t_R 2430 176580 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_or2 OR2x2_ASAP7_75t_R 3024 176040 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_buf2 BUFx2_ASAP7_75t_R 1188 176580 N {A spare_c34_high}}
  {spare_c34_inv1 INVx1_ASAP7_75t_R 1242 175500 N {A spare_c34_high}}
  {spare_c34_tiehi TIEHIx1_ASAP7_75t_R 2214 175230 FS {H spare_c34_high}}
  {spare_c34_tielo TIELOx1_ASAP7_75t_R 1512 174960 N {L spare_c34_low}}
  {spare_c35_dff0 SDFHx1_ASAP7_75t_R 23382 176580 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_dff1 SDFHx1_ASAP7_75t_R 23058 176310 FS {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_icg ICGx1_ASAP7_75t_R 23382 176850 FS {CLK spare_c35_low ENA spare_c35_low SE spare_c35_low}}
  {spare_c35_xor2 XOR2x1_ASAP7_75t_R 22734 176580 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_xnor2 XNOR2x1_ASAP7_75t_R 23436 175770 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_ao22 AO22x1_ASAP7_75t_R 22896 176850 FS {A1 spare_c35_low A2 spare_c35_low B1 spare_c35_low B2 spare_c35_low}}
  {spare_c35_aoi21 AOI21x1_ASAP7_75t_R 23166 176040 N {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_oai21 OAI21x1_ASAP7_75t_R 22626 176310 FS {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_buf4 BUFx4_ASAP7_75t_R 23976 175500 N {A spare_c35_high}}
  {spare_c35_inv4 INVx4_ASAP7_75t_R 23922 176040 N {A spare_c35_high}}
  {spare_c35_nand2 NAND2x1_ASAP7_75t_R 22410 176580 N {A spare_c35_high B spare_c35_high}}
  {spare_c35_nor2 NOR2x1_ASAP7_75t_R 24840 176040 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_and2 AND2x2_ASAP7_75t_R 22572 176850 FS {A spare_c35_high B spare_c35_high}}
  {spare_c35_or2 OR2x2_ASAP7_75t_R 23112 175770 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_buf2 BUFx2_ASAP7_75t_R 22896 176040 N {A spare_c35_high}}
  {spare_c35_inv1 INVx1_ASAP7_75t_R 24732 176310 FS {A spare_c35_high}}
  {spare_c35_tiehi TIEHIx1_ASAP7_75t_R 23814 175230 FS {H spare_c35_high}}
  {spare_c35_tielo TIELOx1_ASAP7_75t_R 23976 174960 N {L spare_c35_low}}
  {spare_c36_dff0 SDFHx1_ASAP7_75t_R 47574 176580 N {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_dff1 SDFHx1_ASAP7_75t_R 47574 176310 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_icg ICGx1_ASAP7_75t_R 47736 176040 N {CLK spare_c36_low ENA spare_c36_low SE spare_c36_low}}
  {spare_c36_xor2 XOR2x1_ASAP7_75t_R 47520 176850 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_xnor2 XNOR2x1_ASAP7_75t_R 47952 175770 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_ao22 AO22x1_ASAP7_75t_R 48438 176850 FS {A1 spare_c36_low A2 spare_c36_low B1 spare_c36_low B2 spare_c36_low}}
  {spare_c36_aoi21 AOI21x1_ASAP7_75t_R 48006 175500 N {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_oai21 OAI21x1_ASAP7_75t_R 47142 176310 FS {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_buf4 BUFx4_ASAP7_75t_R 47142 176850 FS {A spare_c36_high}}
  {spare_c36_inv4 INVx4_ASAP7_75t_R 47412 176040 N {A spare_c36_high}}
  {spare_c36_nand2 NAND2x1_ASAP7_75t_R 47628 175770 FS {A spare_c36_high B spare_c36_high}}
  {spare_c36_nor2 NOR2x1_ASAP7_75t_R 48600 175770 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_and2 AND2x2_ASAP7_75t_R 48060 175230 FS {A spare_c36_high B spare_c36_high}}
  {spare_c36_or2 OR2x2_ASAP7_75t_R 47682 175500 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_buf2 BUFx2_ASAP7_75t_R 48438 175500 N {A spare_c36_high}}
  {spare_c36_inv1 INVx1_ASAP7_75t_R 47412 176580 N {A spare_c36_high}}
  {spare_c36_tiehi TIEHIx1_ASAP7_75t_R 48708 176040 N {H spare_c36_high}}
  {spare_c36_tielo TIELOx1_ASAP7_75t_R 46980 176310 FS {L spare_c36_low}}
}
