# Spare cells of bcr_top
# Written by scripts/spare_plan.py from the start layout of bcr_top; make spare-plan writes it again

# cluster, target x y, threshold flavour, kind, moved from the target (um)
set spare_clusters {
  {c00 128.483 184.048 SL {tight quadrant} 0.08}
  {c01 40.551 188.655 SL {tight aligner} 1.53}
  {c02 60.402 188.141 SL {tight aligner} 0.98}
  {c03 1.080 1.080 R {lattice} 1.89}
  {c04 30.151 1.080 R {lattice} 0.60}
  {c05 59.222 1.080 R {lattice} 0.82}
  {c06 88.293 1.080 R {lattice} 0.57}
  {c07 117.364 1.080 R {lattice} 0.92}
  {c08 146.435 1.080 R {lattice} 0.65}
  {c09 175.506 1.080 R {lattice} 1.10}
  {c10 204.577 1.080 R {lattice} 0.61}
  {c11 233.648 1.080 R {lattice} 0.63}
  {c12 15.616 16.038 R {lattice} 5.53}
  {c13 44.687 16.038 R {lattice} 19.52}
  {c14 73.758 16.038 R {lattice} 5.35}
  {c15 102.829 16.038 R {lattice} 19.69}
  {c16 131.900 16.038 R {lattice} 5.17}
  {c17 160.971 16.038 R {lattice} 19.88}
  {c18 190.042 16.038 R {lattice} 4.98}
  {c19 219.113 16.038 R {lattice} 20.05}
  {c20 73.758 135.702 R {lattice} 5.35}
  {c21 59.222 150.660 R {lattice} 5.15}
  {c22 15.616 165.618 R {lattice} 5.58}
  {c23 73.758 165.618 R {lattice} 6.50}
  {c24 102.829 165.618 R {lattice} 19.74}
  {c25 131.900 165.618 R {lattice} 5.22}
  {c26 160.971 165.618 R {lattice} 19.93}
  {c27 190.042 165.618 R {lattice} 5.03}
  {c28 1.080 180.576 R {lattice} 1.03}
  {c29 30.151 180.576 R {lattice} 4.07}
  {c30 59.222 180.576 R {lattice} 4.39}
  {c31 88.293 180.576 R {lattice} 5.54}
  {c32 117.364 180.576 R {lattice} 4.90}
  {c33 146.435 180.576 R {lattice} 6.45}
  {c34 175.506 180.576 R {lattice} 4.84}
  {c35 204.577 180.576 R {lattice} 6.97}
  {c36 233.648 180.576 R {lattice} 3.43}
  {c37 15.616 195.534 R {lattice} 0.50}
  {c38 44.687 195.534 R {lattice} 6.39}
  {c39 73.758 195.534 R {lattice} 0.37}
  {c40 102.829 195.534 R {lattice} 4.90}
  {c41 131.900 195.534 R {lattice} 0.81}
  {c42 160.971 195.534 R {lattice} 6.45}
  {c43 190.042 195.534 R {lattice} 0.14}
  {c44 219.113 195.534 R {lattice} 4.83}
  {c45 1.080 210.492 R {lattice} 0.95}
  {c46 30.151 210.492 R {lattice} 4.64}
  {c47 59.222 210.492 R {lattice} 0.06}
  {c48 88.293 210.492 R {lattice} 2.55}
  {c49 117.364 210.492 R {lattice} 2.35}
  {c50 146.435 210.492 R {lattice} 2.76}
  {c51 175.506 210.492 R {lattice} 1.72}
  {c52 204.577 210.492 R {lattice} 3.20}
  {c53 233.648 210.492 R {lattice} 0.95}
  {c54 15.616 225.450 R {lattice} 0.80}
  {c55 44.687 225.450 R {lattice} 0.66}
  {c56 73.758 225.450 R {lattice} 1.06}
  {c57 102.829 225.450 SL {lattice} 2.64}
  {c58 131.900 225.450 R {lattice} 0.68}
  {c59 160.971 225.450 R {lattice} 0.66}
  {c60 190.042 225.450 R {lattice} 0.70}
  {c61 219.113 225.450 R {lattice} 0.68}
  {c62 248.184 225.450 R {lattice} 1.85}
  {c63 112.617 201.015 R {reach} 2.30}
  {c64 170.478 197.505 R {reach} 0.95}
  {c65 19.575 208.575 R {reach} 0.52}
}

# name, master, origin x y (database units), orientation, tie net of each input
set spare_cells {
  {spare_c00_dff0 SDFHx1_ASAP7_75t_SL 127818 183870 FS {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_dff1 SDFHx1_ASAP7_75t_SL 127818 183600 N {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_icg ICGx1_ASAP7_75t_SL 127980 183330 FS {CLK spare_c00_low ENA spare_c00_low SE spare_c00_low}}
  {spare_c00_xor2 XOR2x1_ASAP7_75t_SL 127710 184410 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_xnor2 XNOR2x1_ASAP7_75t_SL 127170 183870 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_ao22 AO22x1_ASAP7_75t_SL 127764 184140 N {A1 spare_c00_low A2 spare_c00_low B1 spare_c00_low B2 spare_c00_low}}
  {spare_c00_aoi21 AOI21x1_ASAP7_75t_SL 129168 183870 FS {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_oai21 OAI21x1_ASAP7_75t_SL 129168 183600 N {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_buf4 BUFx4_ASAP7_75t_SL 127440 183600 N {A spare_c00_high}}
  {spare_c00_inv4 INVx4_ASAP7_75t_SL 128952 183330 FS {A spare_c00_high}}
  {spare_c00_nand2 NAND2x1_ASAP7_75t_SL 127926 184680 N {A spare_c00_high B spare_c00_high}}
  {spare_c00_nor2 NOR2x1_ASAP7_75t_SL 129600 183870 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_and2 AND2x2_ASAP7_75t_SL 129114 184410 FS {A spare_c00_high B spare_c00_high}}
  {spare_c00_or2 OR2x2_ASAP7_75t_SL 128034 184950 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_buf2 BUFx2_ASAP7_75t_SL 128628 184680 N {A spare_c00_high}}
  {spare_c00_inv1 INVx1_ASAP7_75t_SL 127548 184410 FS {A spare_c00_high}}
  {spare_c00_tiehi TIEHIx1_ASAP7_75t_SL 127008 183870 FS {H spare_c00_high}}
  {spare_c00_tielo TIELOx1_ASAP7_75t_SL 129276 183330 FS {L spare_c00_low}}
  {spare_c01_dff0 SDFHx1_ASAP7_75t_SL 41310 189270 FS {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_dff1 SDFHx1_ASAP7_75t_SL 41526 186840 N {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_icg ICGx1_ASAP7_75t_SL 41202 188730 FS {CLK spare_c01_low ENA spare_c01_low SE spare_c01_low}}
  {spare_c01_xor2 XOR2x1_ASAP7_75t_SL 41904 188190 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_xnor2 XNOR2x1_ASAP7_75t_SL 40554 189810 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_ao22 AO22x1_ASAP7_75t_SL 41202 189000 N {A1 spare_c01_low A2 spare_c01_low B1 spare_c01_low B2 spare_c01_low}}
  {spare_c01_aoi21 AOI21x1_ASAP7_75t_SL 42336 188460 N {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_oai21 OAI21x1_ASAP7_75t_SL 41202 190350 FS {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_buf4 BUFx4_ASAP7_75t_SL 42174 190350 FS {A spare_c01_high}}
  {spare_c01_inv4 INVx4_ASAP7_75t_SL 42552 188190 FS {A spare_c01_high}}
  {spare_c01_nand2 NAND2x1_ASAP7_75t_SL 41796 187380 N {A spare_c01_high B spare_c01_high}}
  {spare_c01_nor2 NOR2x1_ASAP7_75t_SL 42228 187650 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_and2 AND2x2_ASAP7_75t_SL 42498 187920 N {A spare_c01_high B spare_c01_high}}
  {spare_c01_or2 OR2x2_ASAP7_75t_SL 41904 187110 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_buf2 BUFx2_ASAP7_75t_SL 41850 187920 N {A spare_c01_high}}
  {spare_c01_inv1 INVx1_ASAP7_75t_SL 41580 189540 N {A spare_c01_high}}
  {spare_c01_tiehi TIEHIx1_ASAP7_75t_SL 42660 189270 FS {H spare_c01_high}}
  {spare_c01_tielo TIELOx1_ASAP7_75t_SL 41040 188730 FS {L spare_c01_low}}
  {spare_c02_dff0 SDFHx1_ASAP7_75t_SL 59724 188730 FS {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_dff1 SDFHx1_ASAP7_75t_SL 59994 189000 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_icg ICGx1_ASAP7_75t_SL 60210 188460 N {CLK spare_c02_low ENA spare_c02_low SE spare_c02_low}}
  {spare_c02_xor2 XOR2x1_ASAP7_75t_SL 61074 188730 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_xnor2 XNOR2x1_ASAP7_75t_SL 60696 189270 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_ao22 AO22x1_ASAP7_75t_SL 59994 187650 FS {A1 spare_c02_low A2 spare_c02_low B1 spare_c02_low B2 spare_c02_low}}
  {spare_c02_aoi21 AOI21x1_ASAP7_75t_SL 60588 187920 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_oai21 OAI21x1_ASAP7_75t_SL 59238 189000 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_buf4 BUFx4_ASAP7_75t_SL 61182 188460 N {A spare_c02_high}}
  {spare_c02_inv4 INVx4_ASAP7_75t_SL 58860 188730 FS {A spare_c02_high}}
  {spare_c02_nand2 NAND2x1_ASAP7_75t_SL 61344 189000 N {A spare_c02_high B spare_c02_high}}
  {spare_c02_nor2 NOR2x1_ASAP7_75t_SL 60210 190080 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_and2 AND2x2_ASAP7_75t_SL 61722 188730 FS {A spare_c02_high B spare_c02_high}}
  {spare_c02_or2 OR2x2_ASAP7_75t_SL 60696 189810 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_buf2 BUFx2_ASAP7_75t_SL 60264 189270 FS {A spare_c02_high}}
  {spare_c02_inv1 INVx1_ASAP7_75t_SL 59562 188730 FS {A spare_c02_high}}
  {spare_c02_tiehi TIEHIx1_ASAP7_75t_SL 60156 189540 N {H spare_c02_high}}
  {spare_c02_tielo TIELOx1_ASAP7_75t_SL 60426 187380 N {L spare_c02_low}}
  {spare_c03_dff0 SDFHx1_ASAP7_75t_R 1188 1080 N {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_dff1 SDFHx1_ASAP7_75t_R 1188 1350 FS {CLK spare_c03_low D spare_c03_low SE spare_c03_low SI spare_c03_low}}
  {spare_c03_icg ICGx1_ASAP7_75t_R 1404 1620 N {CLK spare_c03_low ENA spare_c03_low SE spare_c03_low}}
  {spare_c03_xor2 XOR2x1_ASAP7_75t_R 1566 1890 FS {A spare_c03_low B spare_c03_low}}
  {spare_c03_xnor2 XNOR2x1_ASAP7_75t_R 2538 1080 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_ao22 AO22x1_ASAP7_75t_R 1620 2160 N {A1 spare_c03_low A2 spare_c03_low B1 spare_c03_low B2 spare_c03_low}}
  {spare_c03_aoi21 AOI21x1_ASAP7_75t_R 2538 1350 FS {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_oai21 OAI21x1_ASAP7_75t_R 2376 1620 N {A1 spare_c03_high A2 spare_c03_high B spare_c03_high}}
  {spare_c03_buf4 BUFx4_ASAP7_75t_R 1188 1890 FS {A spare_c03_high}}
  {spare_c03_inv4 INVx4_ASAP7_75t_R 2214 1890 FS {A spare_c03_high}}
  {spare_c03_nand2 NAND2x1_ASAP7_75t_R 1728 2430 FS {A spare_c03_high B spare_c03_high}}
  {spare_c03_nor2 NOR2x1_ASAP7_75t_R 2106 2160 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_and2 AND2x2_ASAP7_75t_R 3186 1080 N {A spare_c03_high B spare_c03_high}}
  {spare_c03_or2 OR2x2_ASAP7_75t_R 1296 2160 N {A spare_c03_low B spare_c03_low}}
  {spare_c03_buf2 BUFx2_ASAP7_75t_R 2970 1350 FS {A spare_c03_high}}
  {spare_c03_inv1 INVx1_ASAP7_75t_R 1242 1620 N {A spare_c03_high}}
  {spare_c03_tiehi TIEHIx1_ASAP7_75t_R 2808 1620 N {H spare_c03_high}}
  {spare_c03_tielo TIELOx1_ASAP7_75t_R 2538 1890 FS {L spare_c03_low}}
  {spare_c04_dff0 SDFHx1_ASAP7_75t_R 29484 1080 N {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_dff1 SDFHx1_ASAP7_75t_R 29484 1350 FS {CLK spare_c04_low D spare_c04_low SE spare_c04_low SI spare_c04_low}}
  {spare_c04_icg ICGx1_ASAP7_75t_R 29700 1620 N {CLK spare_c04_low ENA spare_c04_low SE spare_c04_low}}
  {spare_c04_xor2 XOR2x1_ASAP7_75t_R 29808 1890 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_xnor2 XNOR2x1_ASAP7_75t_R 28836 1080 N {A spare_c04_low B spare_c04_low}}
  {spare_c04_ao22 AO22x1_ASAP7_75t_R 30834 1080 N {A1 spare_c04_low A2 spare_c04_low B1 spare_c04_low B2 spare_c04_low}}
  {spare_c04_aoi21 AOI21x1_ASAP7_75t_R 29916 2160 N {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_oai21 OAI21x1_ASAP7_75t_R 29052 1350 FS {A1 spare_c04_high A2 spare_c04_high B spare_c04_high}}
  {spare_c04_buf4 BUFx4_ASAP7_75t_R 30834 1350 FS {A spare_c04_high}}
  {spare_c04_inv4 INVx4_ASAP7_75t_R 29376 1620 N {A spare_c04_high}}
  {spare_c04_nand2 NAND2x1_ASAP7_75t_R 30672 1620 N {A spare_c04_high B spare_c04_high}}
  {spare_c04_nor2 NOR2x1_ASAP7_75t_R 30456 1890 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_and2 AND2x2_ASAP7_75t_R 31320 1080 N {A spare_c04_high B spare_c04_high}}
  {spare_c04_or2 OR2x2_ASAP7_75t_R 29484 1890 FS {A spare_c04_low B spare_c04_low}}
  {spare_c04_buf2 BUFx2_ASAP7_75t_R 30348 2160 N {A spare_c04_high}}
  {spare_c04_inv1 INVx1_ASAP7_75t_R 31212 1350 FS {A spare_c04_high}}
  {spare_c04_tiehi TIEHIx1_ASAP7_75t_R 28674 1080 N {H spare_c04_high}}
  {spare_c04_tielo TIELOx1_ASAP7_75t_R 29214 1620 N {L spare_c04_low}}
  {spare_c05_dff0 SDFHx1_ASAP7_75t_R 58536 1080 N {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_dff1 SDFHx1_ASAP7_75t_R 58536 1350 FS {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_icg ICGx1_ASAP7_75t_R 58752 1620 N {CLK spare_c05_low ENA spare_c05_low SE spare_c05_low}}
  {spare_c05_xor2 XOR2x1_ASAP7_75t_R 58860 1890 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_xnor2 XNOR2x1_ASAP7_75t_R 59886 1080 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_ao22 AO22x1_ASAP7_75t_R 58050 1350 FS {A1 spare_c05_low A2 spare_c05_low B1 spare_c05_low B2 spare_c05_low}}
  {spare_c05_aoi21 AOI21x1_ASAP7_75t_R 59886 1350 FS {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_oai21 OAI21x1_ASAP7_75t_R 58320 1620 N {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_buf4 BUFx4_ASAP7_75t_R 57780 1080 N {A spare_c05_high}}
  {spare_c05_inv4 INVx4_ASAP7_75t_R 59724 1620 N {A spare_c05_high}}
  {spare_c05_nand2 NAND2x1_ASAP7_75t_R 59508 1890 FS {A spare_c05_high B spare_c05_high}}
  {spare_c05_nor2 NOR2x1_ASAP7_75t_R 58806 2160 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_and2 AND2x2_ASAP7_75t_R 58536 1890 FS {A spare_c05_high B spare_c05_high}}
  {spare_c05_or2 OR2x2_ASAP7_75t_R 59076 2430 FS {A spare_c05_low B spare_c05_low}}
  {spare_c05_buf2 BUFx2_ASAP7_75t_R 59400 2160 N {A spare_c05_high}}
  {spare_c05_inv1 INVx1_ASAP7_75t_R 60534 1080 N {A spare_c05_high}}
  {spare_c05_tiehi TIEHIx1_ASAP7_75t_R 60048 1620 N {H spare_c05_high}}
  {spare_c05_tielo TIELOx1_ASAP7_75t_R 60318 1350 FS {L spare_c05_low}}
  {spare_c06_dff0 SDFHx1_ASAP7_75t_R 87642 1080 N {CLK spare_c06_low D spare_c06_low SE spare_c06_low SI spare_c06_low}}
  {spare_c06_dff1 SDFHx1_ASAP7_75t_R 87642 1350 FS {CLK spare_c06_low D spare_c06_low SE spare_c06_low SI spare_c06_low}}
  {spare_c06_icg ICGx1_ASAP7_75t_R 87804 1620 N {CLK spare_c06_low ENA spare_c06_low SE spare_c06_low}}
  {spare_c06_xor2 XOR2x1_ASAP7_75t_R 88020 1890 FS {A spare_c06_low B spare_c06_low}}
  {spare_c06_xnor2 XNOR2x1_ASAP7_75t_R 88992 1080 N {A spare_c06_low B spare_c06_low}}
  {spare_c06_ao22 AO22x1_ASAP7_75t_R 87156 1080 N {A1 spare_c06_low A2 spare_c06_low B1 spare_c06_low B2 spare_c06_low}}
  {spare_c06_aoi21 AOI21x1_ASAP7_75t_R 88128 2160 N {A1 spare_c06_high A2 spare_c06_high B spare_c06_high}}
  {spare_c06_oai21 OAI21x1_ASAP7_75t_R 88992 1350 FS {A1 spare_c06_high A2 spare_c06_high B spare_c06_high}}
  {spare_c06_buf4 BUFx4_ASAP7_75t_R 87264 1350 FS {A spare_c06_high}}
  {spare_c06_inv4 INVx4_ASAP7_75t_R 87480 1620 N {A spare_c06_high}}
  {spare_c06_nand2 NAND2x1_ASAP7_75t_R 88776 1620 N {A spare_c06_high B spare_c06_high}}
  {spare_c06_nor2 NOR2x1_ASAP7_75t_R 87696 1890 FS {A spare_c06_low B spare_c06_low}}
  {spare_c06_and2 AND2x2_ASAP7_75t_R 86832 1080 N {A spare_c06_high B spare_c06_high}}
  {spare_c06_or2 OR2x2_ASAP7_75t_R 88668 1890 FS {A spare_c06_low B spare_c06_low}}
  {spare_c06_buf2 BUFx2_ASAP7_75t_R 87858 2160 N {A spare_c06_high}}
  {spare_c06_inv1 INVx1_ASAP7_75t_R 87102 1350 FS {A spare_c06_high}}
  {spare_c06_tiehi TIEHIx1_ASAP7_75t_R 89100 1620 N {H spare_c06_high}}
  {spare_c06_tielo TIELOx1_ASAP7_75t_R 89640 1080 N {L spare_c06_low}}
  {spare_c07_dff0 SDFHx1_ASAP7_75t_R 116694 1620 N {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_dff1 SDFHx1_ASAP7_75t_R 116694 1890 FS {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_icg ICGx1_ASAP7_75t_R 117072 1350 FS {CLK spare_c07_low ENA spare_c07_low SE spare_c07_low}}
  {spare_c07_xor2 XOR2x1_ASAP7_75t_R 117072 2160 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_xnor2 XNOR2x1_ASAP7_75t_R 116802 1080 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_ao22 AO22x1_ASAP7_75t_R 117126 2430 FS {A1 spare_c07_low A2 spare_c07_low B1 spare_c07_low B2 spare_c07_low}}
  {spare_c07_aoi21 AOI21x1_ASAP7_75t_R 118044 1620 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_oai21 OAI21x1_ASAP7_75t_R 116640 2160 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_buf4 BUFx4_ASAP7_75t_R 116424 1350 FS {A spare_c07_high}}
  {spare_c07_inv4 INVx4_ASAP7_75t_R 117720 2160 N {A spare_c07_high}}
  {spare_c07_nand2 NAND2x1_ASAP7_75t_R 116370 1890 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_nor2 NOR2x1_ASAP7_75t_R 118044 1890 FS {A spare_c07_low B spare_c07_low}}
  {spare_c07_and2 AND2x2_ASAP7_75t_R 118044 1350 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_or2 OR2x2_ASAP7_75t_R 116802 2430 FS {A spare_c07_low B spare_c07_low}}
  {spare_c07_buf2 BUFx2_ASAP7_75t_R 117720 1080 N {A spare_c07_high}}
  {spare_c07_inv1 INVx1_ASAP7_75t_R 117612 2430 FS {A spare_c07_high}}
  {spare_c07_tiehi TIEHIx1_ASAP7_75t_R 116640 1080 N {H spare_c07_high}}
  {spare_c07_tielo TIELOx1_ASAP7_75t_R 118476 1620 N {L spare_c07_low}}
  {spare_c08_dff0 SDFHx1_ASAP7_75t_R 145746 1080 N {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_dff1 SDFHx1_ASAP7_75t_R 145746 1350 FS {CLK spare_c08_low D spare_c08_low SE spare_c08_low SI spare_c08_low}}
  {spare_c08_icg ICGx1_ASAP7_75t_R 145962 1620 N {CLK spare_c08_low ENA spare_c08_low SE spare_c08_low}}
  {spare_c08_xor2 XOR2x1_ASAP7_75t_R 146124 1890 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_xnor2 XNOR2x1_ASAP7_75t_R 147096 1080 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_ao22 AO22x1_ASAP7_75t_R 145260 1080 N {A1 spare_c08_low A2 spare_c08_low B1 spare_c08_low B2 spare_c08_low}}
  {spare_c08_aoi21 AOI21x1_ASAP7_75t_R 146232 2160 N {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_oai21 OAI21x1_ASAP7_75t_R 147096 1350 FS {A1 spare_c08_high A2 spare_c08_high B spare_c08_high}}
  {spare_c08_buf4 BUFx4_ASAP7_75t_R 145368 1350 FS {A spare_c08_high}}
  {spare_c08_inv4 INVx4_ASAP7_75t_R 145638 1620 N {A spare_c08_high}}
  {spare_c08_nand2 NAND2x1_ASAP7_75t_R 146934 1620 N {A spare_c08_high B spare_c08_high}}
  {spare_c08_nor2 NOR2x1_ASAP7_75t_R 145800 1890 FS {A spare_c08_low B spare_c08_low}}
  {spare_c08_and2 AND2x2_ASAP7_75t_R 146772 1890 FS {A spare_c08_high B spare_c08_high}}
  {spare_c08_or2 OR2x2_ASAP7_75t_R 144936 1080 N {A spare_c08_low B spare_c08_low}}
  {spare_c08_buf2 BUFx2_ASAP7_75t_R 147744 1080 N {A spare_c08_high}}
  {spare_c08_inv1 INVx1_ASAP7_75t_R 146664 2160 N {A spare_c08_high}}
  {spare_c08_tiehi TIEHIx1_ASAP7_75t_R 145206 1350 FS {H spare_c08_high}}
  {spare_c08_tielo TIELOx1_ASAP7_75t_R 145476 1620 N {L spare_c08_low}}
  {spare_c09_dff0 SDFHx1_ASAP7_75t_R 174366 1350 FS {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_dff1 SDFHx1_ASAP7_75t_R 174366 1620 N {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_icg ICGx1_ASAP7_75t_R 174690 1890 FS {CLK spare_c09_low ENA spare_c09_low SE spare_c09_low}}
  {spare_c09_xor2 XOR2x1_ASAP7_75t_R 174744 2160 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_xnor2 XNOR2x1_ASAP7_75t_R 173718 1350 FS {A spare_c09_low B spare_c09_low}}
  {spare_c09_ao22 AO22x1_ASAP7_75t_R 174798 2430 FS {A1 spare_c09_low A2 spare_c09_low B1 spare_c09_low B2 spare_c09_low}}
  {spare_c09_aoi21 AOI21x1_ASAP7_75t_R 174312 1080 N {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_oai21 OAI21x1_ASAP7_75t_R 175986 1350 FS {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_buf4 BUFx4_ASAP7_75t_R 175824 1080 N {A spare_c09_high}}
  {spare_c09_inv4 INVx4_ASAP7_75t_R 175392 1080 N {A spare_c09_high}}
  {spare_c09_nand2 NAND2x1_ASAP7_75t_R 174042 1620 N {A spare_c09_high B spare_c09_high}}
  {spare_c09_nor2 NOR2x1_ASAP7_75t_R 175824 1620 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_and2 AND2x2_ASAP7_75t_R 174420 2160 N {A spare_c09_high B spare_c09_high}}
  {spare_c09_or2 OR2x2_ASAP7_75t_R 175392 2160 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_buf2 BUFx2_ASAP7_75t_R 174150 1890 FS {A spare_c09_high}}
  {spare_c09_inv1 INVx1_ASAP7_75t_R 175662 1890 FS {A spare_c09_high}}
  {spare_c09_tiehi TIEHIx1_ASAP7_75t_R 173880 1080 N {H spare_c09_high}}
  {spare_c09_tielo TIELOx1_ASAP7_75t_R 175824 1890 FS {L spare_c09_low}}
  {spare_c10_dff0 SDFHx1_ASAP7_75t_R 203904 1080 N {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_dff1 SDFHx1_ASAP7_75t_R 203904 1350 FS {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_icg ICGx1_ASAP7_75t_R 204120 1620 N {CLK spare_c10_low ENA spare_c10_low SE spare_c10_low}}
  {spare_c10_xor2 XOR2x1_ASAP7_75t_R 204228 1890 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_xnor2 XNOR2x1_ASAP7_75t_R 203256 1080 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_ao22 AO22x1_ASAP7_75t_R 205254 1080 N {A1 spare_c10_low A2 spare_c10_low B1 spare_c10_low B2 spare_c10_low}}
  {spare_c10_aoi21 AOI21x1_ASAP7_75t_R 203472 1350 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_oai21 OAI21x1_ASAP7_75t_R 205254 1350 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_buf4 BUFx4_ASAP7_75t_R 203742 1620 N {A spare_c10_high}}
  {spare_c10_inv4 INVx4_ASAP7_75t_R 204444 2160 N {A spare_c10_high}}
  {spare_c10_nand2 NAND2x1_ASAP7_75t_R 205092 1620 N {A spare_c10_high B spare_c10_high}}
  {spare_c10_nor2 NOR2x1_ASAP7_75t_R 204876 1890 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_and2 AND2x2_ASAP7_75t_R 203904 1890 FS {A spare_c10_high B spare_c10_high}}
  {spare_c10_or2 OR2x2_ASAP7_75t_R 205740 1080 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_buf2 BUFx2_ASAP7_75t_R 202986 1080 N {A spare_c10_high}}
  {spare_c10_inv1 INVx1_ASAP7_75t_R 204552 2430 FS {A spare_c10_high}}
  {spare_c10_tiehi TIEHIx1_ASAP7_75t_R 203580 1620 N {H spare_c10_high}}
  {spare_c10_tielo TIELOx1_ASAP7_75t_R 205416 1620 N {L spare_c10_low}}
  {spare_c11_dff0 SDFHx1_ASAP7_75t_R 232956 1080 N {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_dff1 SDFHx1_ASAP7_75t_R 232956 1350 FS {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_icg ICGx1_ASAP7_75t_R 233172 1620 N {CLK spare_c11_low ENA spare_c11_low SE spare_c11_low}}
  {spare_c11_xor2 XOR2x1_ASAP7_75t_R 232308 1080 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_xnor2 XNOR2x1_ASAP7_75t_R 233334 2160 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_ao22 AO22x1_ASAP7_75t_R 233712 1890 FS {A1 spare_c11_low A2 spare_c11_low B1 spare_c11_low B2 spare_c11_low}}
  {spare_c11_aoi21 AOI21x1_ASAP7_75t_R 232524 1350 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_oai21 OAI21x1_ASAP7_75t_R 234306 1350 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_buf4 BUFx4_ASAP7_75t_R 233064 1890 FS {A spare_c11_high}}
  {spare_c11_inv4 INVx4_ASAP7_75t_R 232848 1620 N {A spare_c11_high}}
  {spare_c11_nand2 NAND2x1_ASAP7_75t_R 234684 1080 N {A spare_c11_high B spare_c11_high}}
  {spare_c11_nor2 NOR2x1_ASAP7_75t_R 234144 1620 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_and2 AND2x2_ASAP7_75t_R 233496 2430 FS {A spare_c11_high B spare_c11_high}}
  {spare_c11_or2 OR2x2_ASAP7_75t_R 231984 1080 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_buf2 BUFx2_ASAP7_75t_R 232578 1620 N {A spare_c11_high}}
  {spare_c11_inv1 INVx1_ASAP7_75t_R 234198 1890 FS {A spare_c11_high}}
  {spare_c11_tiehi TIEHIx1_ASAP7_75t_R 235008 1080 N {H spare_c11_high}}
  {spare_c11_tielo TIELOx1_ASAP7_75t_R 234468 1620 N {L spare_c11_low}}
  {spare_c12_dff0 SDFHx1_ASAP7_75t_R 9558 15930 FS {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_dff1 SDFHx1_ASAP7_75t_R 9558 16200 N {CLK spare_c12_low D spare_c12_low SE spare_c12_low SI spare_c12_low}}
  {spare_c12_icg ICGx1_ASAP7_75t_R 9720 15660 N {CLK spare_c12_low ENA spare_c12_low SE spare_c12_low}}
  {spare_c12_xor2 XOR2x1_ASAP7_75t_R 9936 16470 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_xnor2 XNOR2x1_ASAP7_75t_R 9936 15390 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_ao22 AO22x1_ASAP7_75t_R 9990 16740 N {A1 spare_c12_low A2 spare_c12_low B1 spare_c12_low B2 spare_c12_low}}
  {spare_c12_aoi21 AOI21x1_ASAP7_75t_R 10044 15120 N {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_oai21 OAI21x1_ASAP7_75t_R 9126 15930 FS {A1 spare_c12_high A2 spare_c12_high B spare_c12_high}}
  {spare_c12_buf4 BUFx4_ASAP7_75t_R 9342 15660 N {A spare_c12_high}}
  {spare_c12_inv4 INVx4_ASAP7_75t_R 9612 16470 FS {A spare_c12_high}}
  {spare_c12_nand2 NAND2x1_ASAP7_75t_R 9612 15390 FS {A spare_c12_high B spare_c12_high}}
  {spare_c12_nor2 NOR2x1_ASAP7_75t_R 10584 16470 FS {A spare_c12_low B spare_c12_low}}
  {spare_c12_and2 AND2x2_ASAP7_75t_R 10584 15390 FS {A spare_c12_high B spare_c12_high}}
  {spare_c12_or2 OR2x2_ASAP7_75t_R 9234 16200 N {A spare_c12_low B spare_c12_low}}
  {spare_c12_buf2 BUFx2_ASAP7_75t_R 10098 14850 FS {A spare_c12_high}}
  {spare_c12_inv1 INVx1_ASAP7_75t_R 10692 15660 N {A spare_c12_high}}
  {spare_c12_tiehi TIEHIx1_ASAP7_75t_R 9882 15120 N {H spare_c12_high}}
  {spare_c12_tielo TIELOx1_ASAP7_75t_R 10152 17010 FS {L spare_c12_low}}
  {spare_c13_dff0 SDFHx1_ASAP7_75t_R 63396 15930 FS {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_dff1 SDFHx1_ASAP7_75t_R 63396 16200 N {CLK spare_c13_low D spare_c13_low SE spare_c13_low SI spare_c13_low}}
  {spare_c13_icg ICGx1_ASAP7_75t_R 63612 15660 N {CLK spare_c13_low ENA spare_c13_low SE spare_c13_low}}
  {spare_c13_xor2 XOR2x1_ASAP7_75t_R 63774 16470 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_xnor2 XNOR2x1_ASAP7_75t_R 63774 15390 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_ao22 AO22x1_ASAP7_75t_R 63828 16740 N {A1 spare_c13_low A2 spare_c13_low B1 spare_c13_low B2 spare_c13_low}}
  {spare_c13_aoi21 AOI21x1_ASAP7_75t_R 63882 15120 N {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_oai21 OAI21x1_ASAP7_75t_R 64746 15930 FS {A1 spare_c13_high A2 spare_c13_high B spare_c13_high}}
  {spare_c13_buf4 BUFx4_ASAP7_75t_R 64584 15660 N {A spare_c13_high}}
  {spare_c13_inv4 INVx4_ASAP7_75t_R 63450 16470 FS {A spare_c13_high}}
  {spare_c13_nand2 NAND2x1_ASAP7_75t_R 63450 15390 FS {A spare_c13_high B spare_c13_high}}
  {spare_c13_nor2 NOR2x1_ASAP7_75t_R 64422 16470 FS {A spare_c13_low B spare_c13_low}}
  {spare_c13_and2 AND2x2_ASAP7_75t_R 64422 15390 FS {A spare_c13_high B spare_c13_high}}
  {spare_c13_or2 OR2x2_ASAP7_75t_R 64746 16200 N {A spare_c13_low B spare_c13_low}}
  {spare_c13_buf2 BUFx2_ASAP7_75t_R 63936 14850 FS {A spare_c13_high}}
  {spare_c13_inv1 INVx1_ASAP7_75t_R 63450 15660 N {A spare_c13_high}}
  {spare_c13_tiehi TIEHIx1_ASAP7_75t_R 63720 15120 N {H spare_c13_high}}
  {spare_c13_tielo TIELOx1_ASAP7_75t_R 63990 17010 FS {L spare_c13_low}}
  {spare_c14_dff0 SDFHx1_ASAP7_75t_R 67878 15930 FS {CLK spare_c14_low D spare_c14_low SE spare_c14_low SI spare_c14_low}}
  {spare_c14_dff1 SDFHx1_ASAP7_75t_R 67878 16200 N {CLK spare_c14_low D spare_c14_low SE spare_c14_low SI spare_c14_low}}
  {spare_c14_icg ICGx1_ASAP7_75t_R 68040 15660 N {CLK spare_c14_low ENA spare_c14_low SE spare_c14_low}}
  {spare_c14_xor2 XOR2x1_ASAP7_75t_R 68256 16470 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_xnor2 XNOR2x1_ASAP7_75t_R 68256 15390 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_ao22 AO22x1_ASAP7_75t_R 68310 16740 N {A1 spare_c14_low A2 spare_c14_low B1 spare_c14_low B2 spare_c14_low}}
  {spare_c14_aoi21 AOI21x1_ASAP7_75t_R 68364 15120 N {A1 spare_c14_high A2 spare_c14_high B spare_c14_high}}
  {spare_c14_oai21 OAI21x1_ASAP7_75t_R 67446 15930 FS {A1 spare_c14_high A2 spare_c14_high B spare_c14_high}}
  {spare_c14_buf4 BUFx4_ASAP7_75t_R 67662 15660 N {A spare_c14_high}}
  {spare_c14_inv4 INVx4_ASAP7_75t_R 67932 16470 FS {A spare_c14_high}}
  {spare_c14_nand2 NAND2x1_ASAP7_75t_R 67932 15390 FS {A spare_c14_high B spare_c14_high}}
  {spare_c14_nor2 NOR2x1_ASAP7_75t_R 68904 16470 FS {A spare_c14_low B spare_c14_low}}
  {spare_c14_and2 AND2x2_ASAP7_75t_R 68904 15390 FS {A spare_c14_high B spare_c14_high}}
  {spare_c14_or2 OR2x2_ASAP7_75t_R 67554 16200 N {A spare_c14_low B spare_c14_low}}
  {spare_c14_buf2 BUFx2_ASAP7_75t_R 68418 14850 FS {A spare_c14_high}}
  {spare_c14_inv1 INVx1_ASAP7_75t_R 69012 15660 N {A spare_c14_high}}
  {spare_c14_tiehi TIEHIx1_ASAP7_75t_R 68202 15120 N {H spare_c14_high}}
  {spare_c14_tielo TIELOx1_ASAP7_75t_R 68472 17010 FS {L spare_c14_low}}
  {spare_c15_dff0 SDFHx1_ASAP7_75t_R 121716 15930 FS {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_dff1 SDFHx1_ASAP7_75t_R 121716 16200 N {CLK spare_c15_low D spare_c15_low SE spare_c15_low SI spare_c15_low}}
  {spare_c15_icg ICGx1_ASAP7_75t_R 121878 15660 N {CLK spare_c15_low ENA spare_c15_low SE spare_c15_low}}
  {spare_c15_xor2 XOR2x1_ASAP7_75t_R 122094 16470 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_xnor2 XNOR2x1_ASAP7_75t_R 122094 15390 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_ao22 AO22x1_ASAP7_75t_R 122148 16740 N {A1 spare_c15_low A2 spare_c15_low B1 spare_c15_low B2 spare_c15_low}}
  {spare_c15_aoi21 AOI21x1_ASAP7_75t_R 122202 15120 N {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_oai21 OAI21x1_ASAP7_75t_R 123066 15930 FS {A1 spare_c15_high A2 spare_c15_high B spare_c15_high}}
  {spare_c15_buf4 BUFx4_ASAP7_75t_R 122850 15660 N {A spare_c15_high}}
  {spare_c15_inv4 INVx4_ASAP7_75t_R 121770 16470 FS {A spare_c15_high}}
  {spare_c15_nand2 NAND2x1_ASAP7_75t_R 121770 15390 FS {A spare_c15_high B spare_c15_high}}
  {spare_c15_nor2 NOR2x1_ASAP7_75t_R 122742 16470 FS {A spare_c15_low B spare_c15_low}}
  {spare_c15_and2 AND2x2_ASAP7_75t_R 122742 15390 FS {A spare_c15_high B spare_c15_high}}
  {spare_c15_or2 OR2x2_ASAP7_75t_R 123066 16200 N {A spare_c15_low B spare_c15_low}}
  {spare_c15_buf2 BUFx2_ASAP7_75t_R 122256 14850 FS {A spare_c15_high}}
  {spare_c15_inv1 INVx1_ASAP7_75t_R 121716 15660 N {A spare_c15_high}}
  {spare_c15_tiehi TIEHIx1_ASAP7_75t_R 122040 15120 N {H spare_c15_high}}
  {spare_c15_tielo TIELOx1_ASAP7_75t_R 122310 17010 FS {L spare_c15_low}}
  {spare_c16_dff0 SDFHx1_ASAP7_75t_R 126198 15930 FS {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_dff1 SDFHx1_ASAP7_75t_R 126198 16200 N {CLK spare_c16_low D spare_c16_low SE spare_c16_low SI spare_c16_low}}
  {spare_c16_icg ICGx1_ASAP7_75t_R 126360 15660 N {CLK spare_c16_low ENA spare_c16_low SE spare_c16_low}}
  {spare_c16_xor2 XOR2x1_ASAP7_75t_R 126576 16470 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_xnor2 XNOR2x1_ASAP7_75t_R 126576 15390 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_ao22 AO22x1_ASAP7_75t_R 126630 16740 N {A1 spare_c16_low A2 spare_c16_low B1 spare_c16_low B2 spare_c16_low}}
  {spare_c16_aoi21 AOI21x1_ASAP7_75t_R 126684 15120 N {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_oai21 OAI21x1_ASAP7_75t_R 125766 15930 FS {A1 spare_c16_high A2 spare_c16_high B spare_c16_high}}
  {spare_c16_buf4 BUFx4_ASAP7_75t_R 125982 15660 N {A spare_c16_high}}
  {spare_c16_inv4 INVx4_ASAP7_75t_R 126252 16470 FS {A spare_c16_high}}
  {spare_c16_nand2 NAND2x1_ASAP7_75t_R 126252 15390 FS {A spare_c16_high B spare_c16_high}}
  {spare_c16_nor2 NOR2x1_ASAP7_75t_R 127224 16470 FS {A spare_c16_low B spare_c16_low}}
  {spare_c16_and2 AND2x2_ASAP7_75t_R 127224 15390 FS {A spare_c16_high B spare_c16_high}}
  {spare_c16_or2 OR2x2_ASAP7_75t_R 125874 16200 N {A spare_c16_low B spare_c16_low}}
  {spare_c16_buf2 BUFx2_ASAP7_75t_R 126738 14850 FS {A spare_c16_high}}
  {spare_c16_inv1 INVx1_ASAP7_75t_R 127332 15660 N {A spare_c16_high}}
  {spare_c16_tiehi TIEHIx1_ASAP7_75t_R 126522 15120 N {H spare_c16_high}}
  {spare_c16_tielo TIELOx1_ASAP7_75t_R 126792 17010 FS {L spare_c16_low}}
  {spare_c17_dff0 SDFHx1_ASAP7_75t_R 180036 15930 FS {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_dff1 SDFHx1_ASAP7_75t_R 180036 16200 N {CLK spare_c17_low D spare_c17_low SE spare_c17_low SI spare_c17_low}}
  {spare_c17_icg ICGx1_ASAP7_75t_R 180252 15660 N {CLK spare_c17_low ENA spare_c17_low SE spare_c17_low}}
  {spare_c17_xor2 XOR2x1_ASAP7_75t_R 180414 16470 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_xnor2 XNOR2x1_ASAP7_75t_R 180414 15390 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_ao22 AO22x1_ASAP7_75t_R 180468 16740 N {A1 spare_c17_low A2 spare_c17_low B1 spare_c17_low B2 spare_c17_low}}
  {spare_c17_aoi21 AOI21x1_ASAP7_75t_R 180522 15120 N {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_oai21 OAI21x1_ASAP7_75t_R 181386 15930 FS {A1 spare_c17_high A2 spare_c17_high B spare_c17_high}}
  {spare_c17_buf4 BUFx4_ASAP7_75t_R 181224 15660 N {A spare_c17_high}}
  {spare_c17_inv4 INVx4_ASAP7_75t_R 180090 16470 FS {A spare_c17_high}}
  {spare_c17_nand2 NAND2x1_ASAP7_75t_R 180090 15390 FS {A spare_c17_high B spare_c17_high}}
  {spare_c17_nor2 NOR2x1_ASAP7_75t_R 181062 16470 FS {A spare_c17_low B spare_c17_low}}
  {spare_c17_and2 AND2x2_ASAP7_75t_R 181062 15390 FS {A spare_c17_high B spare_c17_high}}
  {spare_c17_or2 OR2x2_ASAP7_75t_R 181386 16200 N {A spare_c17_low B spare_c17_low}}
  {spare_c17_buf2 BUFx2_ASAP7_75t_R 180576 14850 FS {A spare_c17_high}}
  {spare_c17_inv1 INVx1_ASAP7_75t_R 180090 15660 N {A spare_c17_high}}
  {spare_c17_tiehi TIEHIx1_ASAP7_75t_R 180630 17010 FS {H spare_c17_high}}
  {spare_c17_tielo TIELOx1_ASAP7_75t_R 180360 15120 N {L spare_c17_low}}
  {spare_c18_dff0 SDFHx1_ASAP7_75t_R 184518 15930 FS {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_dff1 SDFHx1_ASAP7_75t_R 184518 16200 N {CLK spare_c18_low D spare_c18_low SE spare_c18_low SI spare_c18_low}}
  {spare_c18_icg ICGx1_ASAP7_75t_R 184734 15660 N {CLK spare_c18_low ENA spare_c18_low SE spare_c18_low}}
  {spare_c18_xor2 XOR2x1_ASAP7_75t_R 184896 16470 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_xnor2 XNOR2x1_ASAP7_75t_R 184896 15390 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_ao22 AO22x1_ASAP7_75t_R 184950 16740 N {A1 spare_c18_low A2 spare_c18_low B1 spare_c18_low B2 spare_c18_low}}
  {spare_c18_aoi21 AOI21x1_ASAP7_75t_R 185004 15120 N {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_oai21 OAI21x1_ASAP7_75t_R 184086 15930 FS {A1 spare_c18_high A2 spare_c18_high B spare_c18_high}}
  {spare_c18_buf4 BUFx4_ASAP7_75t_R 184356 15660 N {A spare_c18_high}}
  {spare_c18_inv4 INVx4_ASAP7_75t_R 184572 16470 FS {A spare_c18_high}}
  {spare_c18_nand2 NAND2x1_ASAP7_75t_R 184572 15390 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_nor2 NOR2x1_ASAP7_75t_R 185544 16470 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_and2 AND2x2_ASAP7_75t_R 185544 15390 FS {A spare_c18_high B spare_c18_high}}
  {spare_c18_or2 OR2x2_ASAP7_75t_R 185058 14850 FS {A spare_c18_low B spare_c18_low}}
  {spare_c18_buf2 BUFx2_ASAP7_75t_R 184248 16200 N {A spare_c18_high}}
  {spare_c18_inv1 INVx1_ASAP7_75t_R 185706 15660 N {A spare_c18_high}}
  {spare_c18_tiehi TIEHIx1_ASAP7_75t_R 185112 17010 FS {H spare_c18_high}}
  {spare_c18_tielo TIELOx1_ASAP7_75t_R 184842 15120 N {L spare_c18_low}}
  {spare_c19_dff0 SDFHx1_ASAP7_75t_R 238356 15930 FS {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_dff1 SDFHx1_ASAP7_75t_R 238356 16200 N {CLK spare_c19_low D spare_c19_low SE spare_c19_low SI spare_c19_low}}
  {spare_c19_icg ICGx1_ASAP7_75t_R 238572 15660 N {CLK spare_c19_low ENA spare_c19_low SE spare_c19_low}}
  {spare_c19_xor2 XOR2x1_ASAP7_75t_R 238734 16470 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_xnor2 XNOR2x1_ASAP7_75t_R 238734 15390 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_ao22 AO22x1_ASAP7_75t_R 238788 16740 N {A1 spare_c19_low A2 spare_c19_low B1 spare_c19_low B2 spare_c19_low}}
  {spare_c19_aoi21 AOI21x1_ASAP7_75t_R 238842 15120 N {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_oai21 OAI21x1_ASAP7_75t_R 239706 15930 FS {A1 spare_c19_high A2 spare_c19_high B spare_c19_high}}
  {spare_c19_buf4 BUFx4_ASAP7_75t_R 239544 15660 N {A spare_c19_high}}
  {spare_c19_inv4 INVx4_ASAP7_75t_R 238410 16470 FS {A spare_c19_high}}
  {spare_c19_nand2 NAND2x1_ASAP7_75t_R 238410 15390 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_nor2 NOR2x1_ASAP7_75t_R 239382 16470 FS {A spare_c19_low B spare_c19_low}}
  {spare_c19_and2 AND2x2_ASAP7_75t_R 239382 15390 FS {A spare_c19_high B spare_c19_high}}
  {spare_c19_or2 OR2x2_ASAP7_75t_R 239706 16200 N {A spare_c19_low B spare_c19_low}}
  {spare_c19_buf2 BUFx2_ASAP7_75t_R 238896 14850 FS {A spare_c19_high}}
  {spare_c19_inv1 INVx1_ASAP7_75t_R 238410 15660 N {A spare_c19_high}}
  {spare_c19_tiehi TIEHIx1_ASAP7_75t_R 238950 17010 FS {H spare_c19_high}}
  {spare_c19_tielo TIELOx1_ASAP7_75t_R 238680 15120 N {L spare_c19_low}}
  {spare_c20_dff0 SDFHx1_ASAP7_75t_R 67878 135540 N {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_dff1 SDFHx1_ASAP7_75t_R 67878 135270 FS {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_icg ICGx1_ASAP7_75t_R 68040 135810 FS {CLK spare_c20_low ENA spare_c20_low SE spare_c20_low}}
  {spare_c20_xor2 XOR2x1_ASAP7_75t_R 68256 135000 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_xnor2 XNOR2x1_ASAP7_75t_R 68256 136080 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_ao22 AO22x1_ASAP7_75t_R 68310 134730 FS {A1 spare_c20_low A2 spare_c20_low B1 spare_c20_low B2 spare_c20_low}}
  {spare_c20_aoi21 AOI21x1_ASAP7_75t_R 68364 136350 FS {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_oai21 OAI21x1_ASAP7_75t_R 67446 135540 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_buf4 BUFx4_ASAP7_75t_R 67662 135810 FS {A spare_c20_high}}
  {spare_c20_inv4 INVx4_ASAP7_75t_R 67932 135000 N {A spare_c20_high}}
  {spare_c20_nand2 NAND2x1_ASAP7_75t_R 67932 136080 N {A spare_c20_high B spare_c20_high}}
  {spare_c20_nor2 NOR2x1_ASAP7_75t_R 68904 135000 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_and2 AND2x2_ASAP7_75t_R 68904 136080 N {A spare_c20_high B spare_c20_high}}
  {spare_c20_or2 OR2x2_ASAP7_75t_R 67554 135270 FS {A spare_c20_low B spare_c20_low}}
  {spare_c20_buf2 BUFx2_ASAP7_75t_R 68418 134460 N {A spare_c20_high}}
  {spare_c20_inv1 INVx1_ASAP7_75t_R 69012 135810 FS {A spare_c20_high}}
  {spare_c20_tiehi TIEHIx1_ASAP7_75t_R 68202 136350 FS {H spare_c20_high}}
  {spare_c20_tielo TIELOx1_ASAP7_75t_R 68472 136620 N {L spare_c20_low}}
  {spare_c21_dff0 SDFHx1_ASAP7_75t_R 63396 150660 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_dff1 SDFHx1_ASAP7_75t_R 63396 150390 FS {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_icg ICGx1_ASAP7_75t_R 63612 150930 FS {CLK spare_c21_low ENA spare_c21_low SE spare_c21_low}}
  {spare_c21_xor2 XOR2x1_ASAP7_75t_R 63774 150120 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_xnor2 XNOR2x1_ASAP7_75t_R 63774 151200 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_ao22 AO22x1_ASAP7_75t_R 63828 149850 FS {A1 spare_c21_low A2 spare_c21_low B1 spare_c21_low B2 spare_c21_low}}
  {spare_c21_aoi21 AOI21x1_ASAP7_75t_R 63882 151470 FS {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_oai21 OAI21x1_ASAP7_75t_R 64746 150660 N {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_buf4 BUFx4_ASAP7_75t_R 64584 150930 FS {A spare_c21_high}}
  {spare_c21_inv4 INVx4_ASAP7_75t_R 63450 150120 N {A spare_c21_high}}
  {spare_c21_nand2 NAND2x1_ASAP7_75t_R 63450 151200 N {A spare_c21_high B spare_c21_high}}
  {spare_c21_nor2 NOR2x1_ASAP7_75t_R 64422 150120 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_and2 AND2x2_ASAP7_75t_R 64422 151200 N {A spare_c21_high B spare_c21_high}}
  {spare_c21_or2 OR2x2_ASAP7_75t_R 63936 149580 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_buf2 BUFx2_ASAP7_75t_R 64746 150390 FS {A spare_c21_high}}
  {spare_c21_inv1 INVx1_ASAP7_75t_R 63450 150930 FS {A spare_c21_high}}
  {spare_c21_tiehi TIEHIx1_ASAP7_75t_R 63720 151470 FS {H spare_c21_high}}
  {spare_c21_tielo TIELOx1_ASAP7_75t_R 63990 151740 N {L spare_c21_low}}
  {spare_c22_dff0 SDFHx1_ASAP7_75t_R 9558 165510 FS {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_dff1 SDFHx1_ASAP7_75t_R 9558 165240 N {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_icg ICGx1_ASAP7_75t_R 9720 165780 N {CLK spare_c22_low ENA spare_c22_low SE spare_c22_low}}
  {spare_c22_xor2 XOR2x1_ASAP7_75t_R 9936 164970 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_xnor2 XNOR2x1_ASAP7_75t_R 9936 166050 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_ao22 AO22x1_ASAP7_75t_R 9990 164700 N {A1 spare_c22_low A2 spare_c22_low B1 spare_c22_low B2 spare_c22_low}}
  {spare_c22_aoi21 AOI21x1_ASAP7_75t_R 10044 166320 N {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_oai21 OAI21x1_ASAP7_75t_R 9126 165510 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_buf4 BUFx4_ASAP7_75t_R 9342 165780 N {A spare_c22_high}}
  {spare_c22_inv4 INVx4_ASAP7_75t_R 9612 164970 FS {A spare_c22_high}}
  {spare_c22_nand2 NAND2x1_ASAP7_75t_R 9612 166050 FS {A spare_c22_high B spare_c22_high}}
  {spare_c22_nor2 NOR2x1_ASAP7_75t_R 10584 164970 FS {A spare_c22_low B spare_c22_low}}
  {spare_c22_and2 AND2x2_ASAP7_75t_R 10584 166050 FS {A spare_c22_high B spare_c22_high}}
  {spare_c22_or2 OR2x2_ASAP7_75t_R 9234 165240 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_buf2 BUFx2_ASAP7_75t_R 10098 164430 FS {A spare_c22_high}}
  {spare_c22_inv1 INVx1_ASAP7_75t_R 10692 165780 N {A spare_c22_high}}
  {spare_c22_tiehi TIEHIx1_ASAP7_75t_R 9882 166320 N {H spare_c22_high}}
  {spare_c22_tielo TIELOx1_ASAP7_75t_R 10152 166590 FS {L spare_c22_low}}
  {spare_c23_dff0 SDFHx1_ASAP7_75t_R 67878 166590 FS {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_dff1 SDFHx1_ASAP7_75t_R 67122 167940 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_icg ICGx1_ASAP7_75t_R 68040 166860 N {CLK spare_c23_low ENA spare_c23_low SE spare_c23_low}}
  {spare_c23_xor2 XOR2x1_ASAP7_75t_R 68418 166320 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_xnor2 XNOR2x1_ASAP7_75t_R 68580 166050 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_ao22 AO22x1_ASAP7_75t_R 68634 167130 FS {A1 spare_c23_low A2 spare_c23_low B1 spare_c23_low B2 spare_c23_low}}
  {spare_c23_aoi21 AOI21x1_ASAP7_75t_R 68364 165780 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_oai21 OAI21x1_ASAP7_75t_R 68526 167400 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_buf4 BUFx4_ASAP7_75t_R 68364 167670 FS {A spare_c23_high}}
  {spare_c23_inv4 INVx4_ASAP7_75t_R 67554 166590 FS {A spare_c23_high}}
  {spare_c23_nand2 NAND2x1_ASAP7_75t_R 68796 165780 N {A spare_c23_high B spare_c23_high}}
  {spare_c23_nor2 NOR2x1_ASAP7_75t_R 67338 166860 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_and2 AND2x2_ASAP7_75t_R 68040 167670 FS {A spare_c23_high B spare_c23_high}}
  {spare_c23_or2 OR2x2_ASAP7_75t_R 68742 167670 FS {A spare_c23_low B spare_c23_low}}
  {spare_c23_buf2 BUFx2_ASAP7_75t_R 68310 165510 FS {A spare_c23_high}}
  {spare_c23_inv1 INVx1_ASAP7_75t_R 69012 166860 N {A spare_c23_high}}
  {spare_c23_tiehi TIEHIx1_ASAP7_75t_R 69066 166320 N {H spare_c23_high}}
  {spare_c23_tielo TIELOx1_ASAP7_75t_R 68958 167400 N {L spare_c23_low}}
  {spare_c24_dff0 SDFHx1_ASAP7_75t_R 121716 165510 FS {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_dff1 SDFHx1_ASAP7_75t_R 121716 165240 N {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_icg ICGx1_ASAP7_75t_R 121878 165780 N {CLK spare_c24_low ENA spare_c24_low SE spare_c24_low}}
  {spare_c24_xor2 XOR2x1_ASAP7_75t_R 122094 164970 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_xnor2 XNOR2x1_ASAP7_75t_R 122094 166050 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_ao22 AO22x1_ASAP7_75t_R 122148 164700 N {A1 spare_c24_low A2 spare_c24_low B1 spare_c24_low B2 spare_c24_low}}
  {spare_c24_aoi21 AOI21x1_ASAP7_75t_R 122202 166320 N {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_oai21 OAI21x1_ASAP7_75t_R 123066 165510 FS {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_buf4 BUFx4_ASAP7_75t_R 122850 165780 N {A spare_c24_high}}
  {spare_c24_inv4 INVx4_ASAP7_75t_R 121770 164970 FS {A spare_c24_high}}
  {spare_c24_nand2 NAND2x1_ASAP7_75t_R 121770 166050 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_nor2 NOR2x1_ASAP7_75t_R 122742 164970 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_and2 AND2x2_ASAP7_75t_R 122742 166050 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_or2 OR2x2_ASAP7_75t_R 123066 165240 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_buf2 BUFx2_ASAP7_75t_R 122256 164430 FS {A spare_c24_high}}
  {spare_c24_inv1 INVx1_ASAP7_75t_R 121716 165780 N {A spare_c24_high}}
  {spare_c24_tiehi TIEHIx1_ASAP7_75t_R 122040 166320 N {H spare_c24_high}}
  {spare_c24_tielo TIELOx1_ASAP7_75t_R 122310 166590 FS {L spare_c24_low}}
  {spare_c25_dff0 SDFHx1_ASAP7_75t_R 126198 165510 FS {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_dff1 SDFHx1_ASAP7_75t_R 126198 165240 N {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_icg ICGx1_ASAP7_75t_R 126360 165780 N {CLK spare_c25_low ENA spare_c25_low SE spare_c25_low}}
  {spare_c25_xor2 XOR2x1_ASAP7_75t_R 126576 164970 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_xnor2 XNOR2x1_ASAP7_75t_R 126576 166050 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_ao22 AO22x1_ASAP7_75t_R 126630 164700 N {A1 spare_c25_low A2 spare_c25_low B1 spare_c25_low B2 spare_c25_low}}
  {spare_c25_aoi21 AOI21x1_ASAP7_75t_R 126684 166320 N {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_oai21 OAI21x1_ASAP7_75t_R 125766 165510 FS {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_buf4 BUFx4_ASAP7_75t_R 125982 165780 N {A spare_c25_high}}
  {spare_c25_inv4 INVx4_ASAP7_75t_R 126252 164970 FS {A spare_c25_high}}
  {spare_c25_nand2 NAND2x1_ASAP7_75t_R 126252 166050 FS {A spare_c25_high B spare_c25_high}}
  {spare_c25_nor2 NOR2x1_ASAP7_75t_R 127224 164970 FS {A spare_c25_low B spare_c25_low}}
  {spare_c25_and2 AND2x2_ASAP7_75t_R 127224 166050 FS {A spare_c25_high B spare_c25_high}}
  {spare_c25_or2 OR2x2_ASAP7_75t_R 125874 165240 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_buf2 BUFx2_ASAP7_75t_R 126738 164430 FS {A spare_c25_high}}
  {spare_c25_inv1 INVx1_ASAP7_75t_R 127332 165780 N {A spare_c25_high}}
  {spare_c25_tiehi TIEHIx1_ASAP7_75t_R 126522 166320 N {H spare_c25_high}}
  {spare_c25_tielo TIELOx1_ASAP7_75t_R 126792 166590 FS {L spare_c25_low}}
  {spare_c26_dff0 SDFHx1_ASAP7_75t_R 180036 165510 FS {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_dff1 SDFHx1_ASAP7_75t_R 180036 165240 N {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_icg ICGx1_ASAP7_75t_R 180252 165780 N {CLK spare_c26_low ENA spare_c26_low SE spare_c26_low}}
  {spare_c26_xor2 XOR2x1_ASAP7_75t_R 180414 164970 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_xnor2 XNOR2x1_ASAP7_75t_R 180414 166050 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_ao22 AO22x1_ASAP7_75t_R 180468 164700 N {A1 spare_c26_low A2 spare_c26_low B1 spare_c26_low B2 spare_c26_low}}
  {spare_c26_aoi21 AOI21x1_ASAP7_75t_R 180522 166320 N {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_oai21 OAI21x1_ASAP7_75t_R 181386 165510 FS {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_buf4 BUFx4_ASAP7_75t_R 181224 165780 N {A spare_c26_high}}
  {spare_c26_inv4 INVx4_ASAP7_75t_R 180090 164970 FS {A spare_c26_high}}
  {spare_c26_nand2 NAND2x1_ASAP7_75t_R 180090 166050 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_nor2 NOR2x1_ASAP7_75t_R 181062 164970 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_and2 AND2x2_ASAP7_75t_R 181062 166050 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_or2 OR2x2_ASAP7_75t_R 181386 165240 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_buf2 BUFx2_ASAP7_75t_R 180576 164430 FS {A spare_c26_high}}
  {spare_c26_inv1 INVx1_ASAP7_75t_R 180090 165780 N {A spare_c26_high}}
  {spare_c26_tiehi TIEHIx1_ASAP7_75t_R 180360 166320 N {H spare_c26_high}}
  {spare_c26_tielo TIELOx1_ASAP7_75t_R 180630 166590 FS {L spare_c26_low}}
  {spare_c27_dff0 SDFHx1_ASAP7_75t_R 184518 165510 FS {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_dff1 SDFHx1_ASAP7_75t_R 184518 165240 N {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_icg ICGx1_ASAP7_75t_R 184734 165780 N {CLK spare_c27_low ENA spare_c27_low SE spare_c27_low}}
  {spare_c27_xor2 XOR2x1_ASAP7_75t_R 184896 164970 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_xnor2 XNOR2x1_ASAP7_75t_R 184896 166050 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_ao22 AO22x1_ASAP7_75t_R 184950 164700 N {A1 spare_c27_low A2 spare_c27_low B1 spare_c27_low B2 spare_c27_low}}
  {spare_c27_aoi21 AOI21x1_ASAP7_75t_R 185004 166320 N {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_oai21 OAI21x1_ASAP7_75t_R 184086 165510 FS {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_buf4 BUFx4_ASAP7_75t_R 184356 165780 N {A spare_c27_high}}
  {spare_c27_inv4 INVx4_ASAP7_75t_R 184572 164970 FS {A spare_c27_high}}
  {spare_c27_nand2 NAND2x1_ASAP7_75t_R 184572 166050 FS {A spare_c27_high B spare_c27_high}}
  {spare_c27_nor2 NOR2x1_ASAP7_75t_R 185544 164970 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_and2 AND2x2_ASAP7_75t_R 185544 166050 FS {A spare_c27_high B spare_c27_high}}
  {spare_c27_or2 OR2x2_ASAP7_75t_R 185058 164430 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_buf2 BUFx2_ASAP7_75t_R 184248 165240 N {A spare_c27_high}}
  {spare_c27_inv1 INVx1_ASAP7_75t_R 185706 165780 N {A spare_c27_high}}
  {spare_c27_tiehi TIEHIx1_ASAP7_75t_R 184842 166320 N {H spare_c27_high}}
  {spare_c27_tielo TIELOx1_ASAP7_75t_R 185112 166590 FS {L spare_c27_low}}
  {spare_c28_dff0 SDFHx1_ASAP7_75t_R 1188 180360 N {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_dff1 SDFHx1_ASAP7_75t_R 1188 180630 FS {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_icg ICGx1_ASAP7_75t_R 1404 180090 FS {CLK spare_c28_low ENA spare_c28_low SE spare_c28_low}}
  {spare_c28_xor2 XOR2x1_ASAP7_75t_R 1566 180900 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_xnor2 XNOR2x1_ASAP7_75t_R 1566 179820 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_ao22 AO22x1_ASAP7_75t_R 1620 181170 FS {A1 spare_c28_low A2 spare_c28_low B1 spare_c28_low B2 spare_c28_low}}
  {spare_c28_aoi21 AOI21x1_ASAP7_75t_R 1674 179550 FS {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_oai21 OAI21x1_ASAP7_75t_R 2538 180360 N {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_buf4 BUFx4_ASAP7_75t_R 2376 180090 FS {A spare_c28_high}}
  {spare_c28_inv4 INVx4_ASAP7_75t_R 1242 180900 N {A spare_c28_high}}
  {spare_c28_nand2 NAND2x1_ASAP7_75t_R 1242 179820 N {A spare_c28_high B spare_c28_high}}
  {spare_c28_nor2 NOR2x1_ASAP7_75t_R 2214 180900 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_and2 AND2x2_ASAP7_75t_R 2214 179820 N {A spare_c28_high B spare_c28_high}}
  {spare_c28_or2 OR2x2_ASAP7_75t_R 2538 180630 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_buf2 BUFx2_ASAP7_75t_R 1728 181440 N {A spare_c28_high}}
  {spare_c28_inv1 INVx1_ASAP7_75t_R 1242 180090 FS {A spare_c28_high}}
  {spare_c28_tiehi TIEHIx1_ASAP7_75t_R 1512 179550 FS {H spare_c28_high}}
  {spare_c28_tielo TIELOx1_ASAP7_75t_R 1782 179280 N {L spare_c28_low}}
  {spare_c29_dff0 SDFHx1_ASAP7_75t_R 29052 183870 FS {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_dff1 SDFHx1_ASAP7_75t_R 28566 184140 N {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_icg ICGx1_ASAP7_75t_R 30186 183600 N {CLK spare_c29_low ENA spare_c29_low SE spare_c29_low}}
  {spare_c29_xor2 XOR2x1_ASAP7_75t_R 28404 183870 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_xnor2 XNOR2x1_ASAP7_75t_R 28242 183600 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_ao22 AO22x1_ASAP7_75t_R 29052 183600 N {A1 spare_c29_low A2 spare_c29_low B1 spare_c29_low B2 spare_c29_low}}
  {spare_c29_aoi21 AOI21x1_ASAP7_75t_R 27594 183870 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_oai21 OAI21x1_ASAP7_75t_R 28080 183330 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_buf4 BUFx4_ASAP7_75t_R 30888 183330 FS {A spare_c29_high}}
  {spare_c29_inv4 INVx4_ASAP7_75t_R 30672 184140 N {A spare_c29_high}}
  {spare_c29_nand2 NAND2x1_ASAP7_75t_R 27918 183600 N {A spare_c29_high B spare_c29_high}}
  {spare_c29_nor2 NOR2x1_ASAP7_75t_R 31266 183330 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_and2 AND2x2_ASAP7_75t_R 27594 183600 N {A spare_c29_high B spare_c29_high}}
  {spare_c29_or2 OR2x2_ASAP7_75t_R 27270 183870 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_buf2 BUFx2_ASAP7_75t_R 28296 184140 N {A spare_c29_high}}
  {spare_c29_inv1 INVx1_ASAP7_75t_R 30024 183330 FS {A spare_c29_high}}
  {spare_c29_tiehi TIEHIx1_ASAP7_75t_R 30348 184140 N {H spare_c29_high}}
  {spare_c29_tielo TIELOx1_ASAP7_75t_R 30726 183870 FS {L spare_c29_low}}
  {spare_c30_dff0 SDFHx1_ASAP7_75t_R 58374 184410 FS {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_dff1 SDFHx1_ASAP7_75t_R 58536 184680 N {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_icg ICGx1_ASAP7_75t_R 58536 184950 FS {CLK spare_c30_low ENA spare_c30_low SE spare_c30_low}}
  {spare_c30_xor2 XOR2x1_ASAP7_75t_R 58266 183600 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_xnor2 XNOR2x1_ASAP7_75t_R 57888 184950 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_ao22 AO22x1_ASAP7_75t_R 58536 184140 N {A1 spare_c30_low A2 spare_c30_low B1 spare_c30_low B2 spare_c30_low}}
  {spare_c30_aoi21 AOI21x1_ASAP7_75t_R 59076 183870 FS {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_oai21 OAI21x1_ASAP7_75t_R 59886 184680 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_buf4 BUFx4_ASAP7_75t_R 59130 183330 FS {A spare_c30_high}}
  {spare_c30_inv4 INVx4_ASAP7_75t_R 58104 183870 FS {A spare_c30_high}}
  {spare_c30_nand2 NAND2x1_ASAP7_75t_R 59400 183600 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_nor2 NOR2x1_ASAP7_75t_R 57456 184410 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_and2 AND2x2_ASAP7_75t_R 57726 184140 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_or2 OR2x2_ASAP7_75t_R 59832 184950 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_buf2 BUFx2_ASAP7_75t_R 59022 185760 N {A spare_c30_high}}
  {spare_c30_inv1 INVx1_ASAP7_75t_R 58212 184410 FS {A spare_c30_high}}
  {spare_c30_tiehi TIEHIx1_ASAP7_75t_R 57834 184680 N {H spare_c30_high}}
  {spare_c30_tielo TIELOx1_ASAP7_75t_R 58320 185220 N {L spare_c30_low}}
  {spare_c31_dff0 SDFHx1_ASAP7_75t_R 88938 184140 N {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_dff1 SDFHx1_ASAP7_75t_R 89262 183870 FS {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_icg ICGx1_ASAP7_75t_R 88668 183600 N {CLK spare_c31_low ENA spare_c31_low SE spare_c31_low}}
  {spare_c31_xor2 XOR2x1_ASAP7_75t_R 90288 184140 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_xnor2 XNOR2x1_ASAP7_75t_R 90450 184410 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_ao22 AO22x1_ASAP7_75t_R 90936 184140 N {A1 spare_c31_low A2 spare_c31_low B1 spare_c31_low B2 spare_c31_low}}
  {spare_c31_aoi21 AOI21x1_ASAP7_75t_R 89748 184410 FS {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_oai21 OAI21x1_ASAP7_75t_R 90450 184680 N {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_buf4 BUFx4_ASAP7_75t_R 89748 184680 N {A spare_c31_high}}
  {spare_c31_inv4 INVx4_ASAP7_75t_R 90072 183600 N {A spare_c31_high}}
  {spare_c31_nand2 NAND2x1_ASAP7_75t_R 90990 183870 FS {A spare_c31_high B spare_c31_high}}
  {spare_c31_nor2 NOR2x1_ASAP7_75t_R 90504 183330 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_and2 AND2x2_ASAP7_75t_R 90774 183600 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_or2 OR2x2_ASAP7_75t_R 89748 185760 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_buf2 BUFx2_ASAP7_75t_R 87696 184140 N {A spare_c31_high}}
  {spare_c31_inv1 INVx1_ASAP7_75t_R 89748 184950 FS {A spare_c31_high}}
  {spare_c31_tiehi TIEHIx1_ASAP7_75t_R 89748 185220 N {H spare_c31_high}}
  {spare_c31_tielo TIELOx1_ASAP7_75t_R 88506 183600 N {L spare_c31_low}}
  {spare_c32_dff0 SDFHx1_ASAP7_75t_R 117018 184680 N {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_dff1 SDFHx1_ASAP7_75t_R 116208 185760 N {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_icg ICGx1_ASAP7_75t_R 118044 185490 FS {CLK spare_c32_low ENA spare_c32_low SE spare_c32_low}}
  {spare_c32_xor2 XOR2x1_ASAP7_75t_R 118368 184680 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_xnor2 XNOR2x1_ASAP7_75t_R 116802 185220 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_ao22 AO22x1_ASAP7_75t_R 117720 184950 FS {A1 spare_c32_low A2 spare_c32_low B1 spare_c32_low B2 spare_c32_low}}
  {spare_c32_aoi21 AOI21x1_ASAP7_75t_R 116316 184680 N {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_oai21 OAI21x1_ASAP7_75t_R 116748 184140 N {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_buf4 BUFx4_ASAP7_75t_R 117342 185490 FS {A spare_c32_high}}
  {spare_c32_inv4 INVx4_ASAP7_75t_R 118260 184140 N {A spare_c32_high}}
  {spare_c32_nand2 NAND2x1_ASAP7_75t_R 118584 184950 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_nor2 NOR2x1_ASAP7_75t_R 117882 185760 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_and2 AND2x2_ASAP7_75t_R 118152 183870 FS {A spare_c32_high B spare_c32_high}}
  {spare_c32_or2 OR2x2_ASAP7_75t_R 116046 184950 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_buf2 BUFx2_ASAP7_75t_R 117936 184410 FS {A spare_c32_high}}
  {spare_c32_inv1 INVx1_ASAP7_75t_R 116964 184950 FS {A spare_c32_high}}
  {spare_c32_tiehi TIEHIx1_ASAP7_75t_R 119016 184680 N {H spare_c32_high}}
  {spare_c32_tielo TIELOx1_ASAP7_75t_R 118746 185220 N {L spare_c32_low}}
  {spare_c33_dff0 SDFHx1_ASAP7_75t_R 148230 184140 N {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_dff1 SDFHx1_ASAP7_75t_R 148230 184410 FS {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_icg ICGx1_ASAP7_75t_R 148662 183870 FS {CLK spare_c33_low ENA spare_c33_low SE spare_c33_low}}
  {spare_c33_xor2 XOR2x1_ASAP7_75t_R 148608 184680 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_xnor2 XNOR2x1_ASAP7_75t_R 148608 184950 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_ao22 AO22x1_ASAP7_75t_R 149580 184140 N {A1 spare_c33_low A2 spare_c33_low B1 spare_c33_low B2 spare_c33_low}}
  {spare_c33_aoi21 AOI21x1_ASAP7_75t_R 148500 183330 FS {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_oai21 OAI21x1_ASAP7_75t_R 148176 184680 N {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_buf4 BUFx4_ASAP7_75t_R 149256 184680 N {A spare_c33_high}}
  {spare_c33_inv4 INVx4_ASAP7_75t_R 149310 183600 N {A spare_c33_high}}
  {spare_c33_nand2 NAND2x1_ASAP7_75t_R 149580 184410 FS {A spare_c33_high B spare_c33_high}}
  {spare_c33_nor2 NOR2x1_ASAP7_75t_R 148770 185220 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_and2 AND2x2_ASAP7_75t_R 149634 183870 FS {A spare_c33_high B spare_c33_high}}
  {spare_c33_or2 OR2x2_ASAP7_75t_R 147582 184140 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_buf2 BUFx2_ASAP7_75t_R 148770 183600 N {A spare_c33_high}}
  {spare_c33_inv1 INVx1_ASAP7_75t_R 148068 184410 FS {A spare_c33_high}}
  {spare_c33_tiehi TIEHIx1_ASAP7_75t_R 148446 184950 FS {H spare_c33_high}}
  {spare_c33_tielo TIELOx1_ASAP7_75t_R 150066 184140 N {L spare_c33_low}}
  {spare_c34_dff0 SDFHx1_ASAP7_75t_R 174582 184680 N {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_dff1 SDFHx1_ASAP7_75t_R 173232 184680 N {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_icg ICGx1_ASAP7_75t_R 173664 184950 FS {CLK spare_c34_low ENA spare_c34_low SE spare_c34_low}}
  {spare_c34_xor2 XOR2x1_ASAP7_75t_R 175176 186030 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_xnor2 XNOR2x1_ASAP7_75t_R 176310 184950 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_ao22 AO22x1_ASAP7_75t_R 174798 185220 N {A1 spare_c34_low A2 spare_c34_low B1 spare_c34_low B2 spare_c34_low}}
  {spare_c34_aoi21 AOI21x1_ASAP7_75t_R 176310 184140 N {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_oai21 OAI21x1_ASAP7_75t_R 173232 184950 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_buf4 BUFx4_ASAP7_75t_R 174960 184410 FS {A spare_c34_high}}
  {spare_c34_inv4 INVx4_ASAP7_75t_R 175014 185490 FS {A spare_c34_high}}
  {spare_c34_nand2 NAND2x1_ASAP7_75t_R 176094 185760 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_nor2 NOR2x1_ASAP7_75t_R 177228 184680 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_and2 AND2x2_ASAP7_75t_R 172908 184680 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_or2 OR2x2_ASAP7_75t_R 175446 186570 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_buf2 BUFx2_ASAP7_75t_R 173826 185760 N {A spare_c34_high}}
  {spare_c34_inv1 INVx1_ASAP7_75t_R 176418 185760 N {A spare_c34_high}}
  {spare_c34_tiehi TIEHIx1_ASAP7_75t_R 177552 184680 N {H spare_c34_high}}
  {spare_c34_tielo TIELOx1_ASAP7_75t_R 176202 186030 FS {L spare_c34_low}}
  {spare_c35_dff0 SDFHx1_ASAP7_75t_R 200718 183600 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_dff1 SDFHx1_ASAP7_75t_R 199368 183600 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_icg ICGx1_ASAP7_75t_R 199692 183330 FS {CLK spare_c35_low ENA spare_c35_low SE spare_c35_low}}
  {spare_c35_xor2 XOR2x1_ASAP7_75t_R 200772 183330 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_xnor2 XNOR2x1_ASAP7_75t_R 200016 183870 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_ao22 AO22x1_ASAP7_75t_R 201852 184140 N {A1 spare_c35_low A2 spare_c35_low B1 spare_c35_low B2 spare_c35_low}}
  {spare_c35_aoi21 AOI21x1_ASAP7_75t_R 200232 184140 N {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_oai21 OAI21x1_ASAP7_75t_R 199800 184140 N {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_buf4 BUFx4_ASAP7_75t_R 202932 183330 FS {A spare_c35_high}}
  {spare_c35_inv4 INVx4_ASAP7_75t_R 199368 183870 FS {A spare_c35_high}}
  {spare_c35_nand2 NAND2x1_ASAP7_75t_R 199044 183600 N {A spare_c35_high B spare_c35_high}}
  {spare_c35_nor2 NOR2x1_ASAP7_75t_R 203472 183600 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_and2 AND2x2_ASAP7_75t_R 199476 184140 N {A spare_c35_high B spare_c35_high}}
  {spare_c35_or2 OR2x2_ASAP7_75t_R 198720 183600 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_buf2 BUFx2_ASAP7_75t_R 202986 183870 FS {A spare_c35_high}}
  {spare_c35_inv1 INVx1_ASAP7_75t_R 200772 183870 FS {A spare_c35_high}}
  {spare_c35_tiehi TIEHIx1_ASAP7_75t_R 201906 183330 FS {H spare_c35_high}}
  {spare_c35_tielo TIELOx1_ASAP7_75t_R 200772 184140 N {L spare_c35_low}}
  {spare_c36_dff0 SDFHx1_ASAP7_75t_R 232956 183330 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_dff1 SDFHx1_ASAP7_75t_R 232956 183600 N {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_icg ICGx1_ASAP7_75t_R 233172 183870 FS {CLK spare_c36_low ENA spare_c36_low SE spare_c36_low}}
  {spare_c36_xor2 XOR2x1_ASAP7_75t_R 233280 184140 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_xnor2 XNOR2x1_ASAP7_75t_R 234306 183330 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_ao22 AO22x1_ASAP7_75t_R 233388 184410 FS {A1 spare_c36_low A2 spare_c36_low B1 spare_c36_low B2 spare_c36_low}}
  {spare_c36_aoi21 AOI21x1_ASAP7_75t_R 232524 183600 N {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_oai21 OAI21x1_ASAP7_75t_R 234306 183600 N {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_buf4 BUFx4_ASAP7_75t_R 232794 183870 FS {A spare_c36_high}}
  {spare_c36_inv4 INVx4_ASAP7_75t_R 234144 183870 FS {A spare_c36_high}}
  {spare_c36_nand2 NAND2x1_ASAP7_75t_R 233928 184140 N {A spare_c36_high B spare_c36_high}}
  {spare_c36_nor2 NOR2x1_ASAP7_75t_R 232956 184140 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_and2 AND2x2_ASAP7_75t_R 233496 184680 N {A spare_c36_high B spare_c36_high}}
  {spare_c36_or2 OR2x2_ASAP7_75t_R 233874 184410 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_buf2 BUFx2_ASAP7_75t_R 234954 183330 FS {A spare_c36_high}}
  {spare_c36_inv1 INVx1_ASAP7_75t_R 232794 183330 FS {A spare_c36_high}}
  {spare_c36_tiehi TIEHIx1_ASAP7_75t_R 232308 183330 FS {H spare_c36_high}}
  {spare_c36_tielo TIELOx1_ASAP7_75t_R 233226 184410 FS {L spare_c36_low}}
  {spare_c37_dff0 SDFHx1_ASAP7_75t_R 14958 195750 FS {CLK spare_c37_low D spare_c37_low SE spare_c37_low SI spare_c37_low}}
  {spare_c37_dff1 SDFHx1_ASAP7_75t_R 14418 196020 N {CLK spare_c37_low D spare_c37_low SE spare_c37_low SI spare_c37_low}}
  {spare_c37_icg ICGx1_ASAP7_75t_R 15174 195210 FS {CLK spare_c37_low ENA spare_c37_low SE spare_c37_low}}
  {spare_c37_xor2 XOR2x1_ASAP7_75t_R 14850 195480 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_xnor2 XNOR2x1_ASAP7_75t_R 15336 194940 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_ao22 AO22x1_ASAP7_75t_R 15390 196560 N {A1 spare_c37_low A2 spare_c37_low B1 spare_c37_low B2 spare_c37_low}}
  {spare_c37_aoi21 AOI21x1_ASAP7_75t_R 14526 195750 FS {A1 spare_c37_high A2 spare_c37_high B spare_c37_high}}
  {spare_c37_oai21 OAI21x1_ASAP7_75t_R 15444 196830 FS {A1 spare_c37_high A2 spare_c37_high B spare_c37_high}}
  {spare_c37_buf4 BUFx4_ASAP7_75t_R 16578 195750 FS {A spare_c37_high}}
  {spare_c37_inv4 INVx4_ASAP7_75t_R 14202 195750 FS {A spare_c37_high}}
  {spare_c37_nand2 NAND2x1_ASAP7_75t_R 15984 194940 N {A spare_c37_high B spare_c37_high}}
  {spare_c37_nor2 NOR2x1_ASAP7_75t_R 15228 194670 FS {A spare_c37_low B spare_c37_low}}
  {spare_c37_and2 AND2x2_ASAP7_75t_R 15444 194400 N {A spare_c37_high B spare_c37_high}}
  {spare_c37_or2 OR2x2_ASAP7_75t_R 15120 196830 FS {A spare_c37_low B spare_c37_low}}
  {spare_c37_buf2 BUFx2_ASAP7_75t_R 15390 197100 N {A spare_c37_high}}
  {spare_c37_inv1 INVx1_ASAP7_75t_R 16308 196020 N {A spare_c37_high}}
  {spare_c37_tiehi TIEHIx1_ASAP7_75t_R 15228 196560 N {H spare_c37_high}}
  {spare_c37_tielo TIELOx1_ASAP7_75t_R 15876 196560 N {L spare_c37_low}}
  {spare_c38_dff0 SDFHx1_ASAP7_75t_R 40014 196830 FS {CLK spare_c38_low D spare_c38_low SE spare_c38_low SI spare_c38_low}}
  {spare_c38_dff1 SDFHx1_ASAP7_75t_R 37314 196830 FS {CLK spare_c38_low D spare_c38_low SE spare_c38_low SI spare_c38_low}}
  {spare_c38_icg ICGx1_ASAP7_75t_R 40176 197370 FS {CLK spare_c38_low ENA spare_c38_low SE spare_c38_low}}
  {spare_c38_xor2 XOR2x1_ASAP7_75t_R 40338 197100 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_xnor2 XNOR2x1_ASAP7_75t_R 39852 196560 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_ao22 AO22x1_ASAP7_75t_R 40338 197640 N {A1 spare_c38_low A2 spare_c38_low B1 spare_c38_low B2 spare_c38_low}}
  {spare_c38_aoi21 AOI21x1_ASAP7_75t_R 40662 196560 N {A1 spare_c38_high A2 spare_c38_high B spare_c38_high}}
  {spare_c38_oai21 OAI21x1_ASAP7_75t_R 40392 197910 FS {A1 spare_c38_high A2 spare_c38_high B spare_c38_high}}
  {spare_c38_buf4 BUFx4_ASAP7_75t_R 39960 197640 N {A spare_c38_high}}
  {spare_c38_inv4 INVx4_ASAP7_75t_R 39528 196560 N {A spare_c38_high}}
  {spare_c38_nand2 NAND2x1_ASAP7_75t_R 40500 198180 N {A spare_c38_high B spare_c38_high}}
  {spare_c38_nor2 NOR2x1_ASAP7_75t_R 40176 198180 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_and2 AND2x2_ASAP7_75t_R 40392 198450 FS {A spare_c38_high B spare_c38_high}}
  {spare_c38_or2 OR2x2_ASAP7_75t_R 38448 196560 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_buf2 BUFx2_ASAP7_75t_R 38556 197370 FS {A spare_c38_high}}
  {spare_c38_inv1 INVx1_ASAP7_75t_R 39852 196830 FS {A spare_c38_high}}
  {spare_c38_tiehi TIEHIx1_ASAP7_75t_R 41418 196290 FS {H spare_c38_high}}
  {spare_c38_tielo TIELOx1_ASAP7_75t_R 40824 198180 N {L spare_c38_low}}
  {spare_c39_dff0 SDFHx1_ASAP7_75t_R 73008 195480 N {CLK spare_c39_low D spare_c39_low SE spare_c39_low SI spare_c39_low}}
  {spare_c39_dff1 SDFHx1_ASAP7_75t_R 73008 195750 FS {CLK spare_c39_low D spare_c39_low SE spare_c39_low SI spare_c39_low}}
  {spare_c39_icg ICGx1_ASAP7_75t_R 71820 196290 FS {CLK spare_c39_low ENA spare_c39_low SE spare_c39_low}}
  {spare_c39_xor2 XOR2x1_ASAP7_75t_R 73062 194670 FS {A spare_c39_low B spare_c39_low}}
  {spare_c39_xnor2 XNOR2x1_ASAP7_75t_R 73008 197100 N {A spare_c39_low B spare_c39_low}}
  {spare_c39_ao22 AO22x1_ASAP7_75t_R 73332 196290 FS {A1 spare_c39_low A2 spare_c39_low B1 spare_c39_low B2 spare_c39_low}}
  {spare_c39_aoi21 AOI21x1_ASAP7_75t_R 72576 195480 N {A1 spare_c39_high A2 spare_c39_high B spare_c39_high}}
  {spare_c39_oai21 OAI21x1_ASAP7_75t_R 73332 193860 N {A1 spare_c39_high A2 spare_c39_high B spare_c39_high}}
  {spare_c39_buf4 BUFx4_ASAP7_75t_R 74520 194670 FS {A spare_c39_high}}
  {spare_c39_inv4 INVx4_ASAP7_75t_R 72900 196560 N {A spare_c39_high}}
  {spare_c39_nand2 NAND2x1_ASAP7_75t_R 71874 195750 FS {A spare_c39_high B spare_c39_high}}
  {spare_c39_nor2 NOR2x1_ASAP7_75t_R 72036 194940 N {A spare_c39_low B spare_c39_low}}
  {spare_c39_and2 AND2x2_ASAP7_75t_R 74466 194400 N {A spare_c39_high B spare_c39_high}}
  {spare_c39_or2 OR2x2_ASAP7_75t_R 72306 194670 FS {A spare_c39_low B spare_c39_low}}
  {spare_c39_buf2 BUFx2_ASAP7_75t_R 73872 196020 N {A spare_c39_high}}
  {spare_c39_inv1 INVx1_ASAP7_75t_R 72900 195210 FS {A spare_c39_high}}
  {spare_c39_tiehi TIEHIx1_ASAP7_75t_R 74088 194940 N {H spare_c39_high}}
  {spare_c39_tielo TIELOx1_ASAP7_75t_R 74520 194940 N {L spare_c39_low}}
  {spare_c40_dff0 SDFHx1_ASAP7_75t_R 98712 194400 N {CLK spare_c40_low D spare_c40_low SE spare_c40_low SI spare_c40_low}}
  {spare_c40_dff1 SDFHx1_ASAP7_75t_R 98658 194130 FS {CLK spare_c40_low D spare_c40_low SE spare_c40_low SI spare_c40_low}}
  {spare_c40_icg ICGx1_ASAP7_75t_R 98712 194670 FS {CLK spare_c40_low ENA spare_c40_low SE spare_c40_low}}
  {spare_c40_xor2 XOR2x1_ASAP7_75t_R 98064 194670 FS {A spare_c40_low B spare_c40_low}}
  {spare_c40_xnor2 XNOR2x1_ASAP7_75t_R 98550 193320 N {A spare_c40_low B spare_c40_low}}
  {spare_c40_ao22 AO22x1_ASAP7_75t_R 99144 192780 N {A1 spare_c40_low A2 spare_c40_low B1 spare_c40_low B2 spare_c40_low}}
  {spare_c40_aoi21 AOI21x1_ASAP7_75t_R 98604 195480 N {A1 spare_c40_high A2 spare_c40_high B spare_c40_high}}
  {spare_c40_oai21 OAI21x1_ASAP7_75t_R 98064 194940 N {A1 spare_c40_high A2 spare_c40_high B spare_c40_high}}
  {spare_c40_buf4 BUFx4_ASAP7_75t_R 99522 193050 FS {A spare_c40_high}}
  {spare_c40_inv4 INVx4_ASAP7_75t_R 97740 194670 FS {A spare_c40_high}}
  {spare_c40_nand2 NAND2x1_ASAP7_75t_R 99090 196020 N {A spare_c40_high B spare_c40_high}}
  {spare_c40_nor2 NOR2x1_ASAP7_75t_R 97362 194400 N {A spare_c40_low B spare_c40_low}}
  {spare_c40_and2 AND2x2_ASAP7_75t_R 99144 196290 FS {A spare_c40_high B spare_c40_high}}
  {spare_c40_or2 OR2x2_ASAP7_75t_R 98064 195210 FS {A spare_c40_low B spare_c40_low}}
  {spare_c40_buf2 BUFx2_ASAP7_75t_R 98334 195480 N {A spare_c40_high}}
  {spare_c40_inv1 INVx1_ASAP7_75t_R 97956 194400 N {A spare_c40_high}}
  {spare_c40_tiehi TIEHIx1_ASAP7_75t_R 97902 194940 N {H spare_c40_high}}
  {spare_c40_tielo TIELOx1_ASAP7_75t_R 99900 193050 FS {L spare_c40_low}}
  {spare_c41_dff0 SDFHx1_ASAP7_75t_R 130572 195210 FS {CLK spare_c41_low D spare_c41_low SE spare_c41_low SI spare_c41_low}}
  {spare_c41_dff1 SDFHx1_ASAP7_75t_R 130140 195480 N {CLK spare_c41_low D spare_c41_low SE spare_c41_low SI spare_c41_low}}
  {spare_c41_icg ICGx1_ASAP7_75t_R 130302 194940 N {CLK spare_c41_low ENA spare_c41_low SE spare_c41_low}}
  {spare_c41_xor2 XOR2x1_ASAP7_75t_R 130950 196020 N {A spare_c41_low B spare_c41_low}}
  {spare_c41_xnor2 XNOR2x1_ASAP7_75t_R 129924 195210 FS {A spare_c41_low B spare_c41_low}}
  {spare_c41_ao22 AO22x1_ASAP7_75t_R 131004 196290 FS {A1 spare_c41_low A2 spare_c41_low B1 spare_c41_low B2 spare_c41_low}}
  {spare_c41_aoi21 AOI21x1_ASAP7_75t_R 130302 195750 FS {A1 spare_c41_high A2 spare_c41_high B spare_c41_high}}
  {spare_c41_oai21 OAI21x1_ASAP7_75t_R 131760 194670 FS {A1 spare_c41_high A2 spare_c41_high B spare_c41_high}}
  {spare_c41_buf4 BUFx4_ASAP7_75t_R 130572 196020 N {A spare_c41_high}}
  {spare_c41_inv4 INVx4_ASAP7_75t_R 131598 196020 N {A spare_c41_high}}
  {spare_c41_nand2 NAND2x1_ASAP7_75t_R 131922 195750 FS {A spare_c41_high B spare_c41_high}}
  {spare_c41_nor2 NOR2x1_ASAP7_75t_R 131112 196560 N {A spare_c41_low B spare_c41_low}}
  {spare_c41_and2 AND2x2_ASAP7_75t_R 129978 194940 N {A spare_c41_high B spare_c41_high}}
  {spare_c41_or2 OR2x2_ASAP7_75t_R 131706 194400 N {A spare_c41_low B spare_c41_low}}
  {spare_c41_buf2 BUFx2_ASAP7_75t_R 130734 196290 FS {A spare_c41_high}}
  {spare_c41_inv1 INVx1_ASAP7_75t_R 131058 194670 FS {A spare_c41_high}}
  {spare_c41_tiehi TIEHIx1_ASAP7_75t_R 131328 194130 FS {H spare_c41_high}}
  {spare_c41_tielo TIELOx1_ASAP7_75t_R 131490 196290 FS {L spare_c41_low}}
  {spare_c42_dff0 SDFHx1_ASAP7_75t_R 156384 193860 N {CLK spare_c42_low D spare_c42_low SE spare_c42_low SI spare_c42_low}}
  {spare_c42_dff1 SDFHx1_ASAP7_75t_R 156384 193320 N {CLK spare_c42_low D spare_c42_low SE spare_c42_low SI spare_c42_low}}
  {spare_c42_icg ICGx1_ASAP7_75t_R 155412 193860 N {CLK spare_c42_low ENA spare_c42_low SE spare_c42_low}}
  {spare_c42_xor2 XOR2x1_ASAP7_75t_R 155790 193590 FS {A spare_c42_low B spare_c42_low}}
  {spare_c42_xnor2 XNOR2x1_ASAP7_75t_R 156384 194940 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_ao22 AO22x1_ASAP7_75t_R 156762 192510 FS {A1 spare_c42_low A2 spare_c42_low B1 spare_c42_low B2 spare_c42_low}}
  {spare_c42_aoi21 AOI21x1_ASAP7_75t_R 156870 192240 N {A1 spare_c42_high A2 spare_c42_high B spare_c42_high}}
  {spare_c42_oai21 OAI21x1_ASAP7_75t_R 156276 192780 N {A1 spare_c42_high A2 spare_c42_high B spare_c42_high}}
  {spare_c42_buf4 BUFx4_ASAP7_75t_R 155412 193590 FS {A spare_c42_high}}
  {spare_c42_inv4 INVx4_ASAP7_75t_R 155088 193860 N {A spare_c42_high}}
  {spare_c42_nand2 NAND2x1_ASAP7_75t_R 155736 193050 FS {A spare_c42_high B spare_c42_high}}
  {spare_c42_nor2 NOR2x1_ASAP7_75t_R 156546 192240 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_and2 AND2x2_ASAP7_75t_R 157572 192510 FS {A spare_c42_high B spare_c42_high}}
  {spare_c42_or2 OR2x2_ASAP7_75t_R 154764 193860 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_buf2 BUFx2_ASAP7_75t_R 156114 194130 FS {A spare_c42_high}}
  {spare_c42_inv1 INVx1_ASAP7_75t_R 157842 194400 N {A spare_c42_high}}
  {spare_c42_tiehi TIEHIx1_ASAP7_75t_R 157734 193050 FS {H spare_c42_high}}
  {spare_c42_tielo TIELOx1_ASAP7_75t_R 156600 192510 FS {L spare_c42_low}}
  {spare_c43_dff0 SDFHx1_ASAP7_75t_R 189378 195480 N {CLK spare_c43_low D spare_c43_low SE spare_c43_low SI spare_c43_low}}
  {spare_c43_dff1 SDFHx1_ASAP7_75t_R 189378 195210 FS {CLK spare_c43_low D spare_c43_low SE spare_c43_low SI spare_c43_low}}
  {spare_c43_icg ICGx1_ASAP7_75t_R 189594 195750 FS {CLK spare_c43_low ENA spare_c43_low SE spare_c43_low}}
  {spare_c43_xor2 XOR2x1_ASAP7_75t_R 189702 194940 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_xnor2 XNOR2x1_ASAP7_75t_R 189702 196020 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_ao22 AO22x1_ASAP7_75t_R 189810 194670 FS {A1 spare_c43_low A2 spare_c43_low B1 spare_c43_low B2 spare_c43_low}}
  {spare_c43_aoi21 AOI21x1_ASAP7_75t_R 189810 196290 FS {A1 spare_c43_high A2 spare_c43_high B spare_c43_high}}
  {spare_c43_oai21 OAI21x1_ASAP7_75t_R 188946 195480 N {A1 spare_c43_high A2 spare_c43_high B spare_c43_high}}
  {spare_c43_buf4 BUFx4_ASAP7_75t_R 190728 195480 N {A spare_c43_high}}
  {spare_c43_inv4 INVx4_ASAP7_75t_R 189270 195750 FS {A spare_c43_high}}
  {spare_c43_nand2 NAND2x1_ASAP7_75t_R 190566 195750 FS {A spare_c43_high B spare_c43_high}}
  {spare_c43_nor2 NOR2x1_ASAP7_75t_R 189378 194940 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_and2 AND2x2_ASAP7_75t_R 190350 194940 N {A spare_c43_high B spare_c43_high}}
  {spare_c43_or2 OR2x2_ASAP7_75t_R 189378 196020 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_buf2 BUFx2_ASAP7_75t_R 190350 196020 N {A spare_c43_high}}
  {spare_c43_inv1 INVx1_ASAP7_75t_R 189216 195210 FS {A spare_c43_high}}
  {spare_c43_tiehi TIEHIx1_ASAP7_75t_R 190728 195210 FS {H spare_c43_high}}
  {spare_c43_tielo TIELOx1_ASAP7_75t_R 190242 196290 FS {L spare_c43_low}}
  {spare_c44_dff0 SDFHx1_ASAP7_75t_R 216486 193320 N {CLK spare_c44_low D spare_c44_low SE spare_c44_low SI spare_c44_low}}
  {spare_c44_dff1 SDFHx1_ASAP7_75t_R 216486 193050 FS {CLK spare_c44_low D spare_c44_low SE spare_c44_low SI spare_c44_low}}
  {spare_c44_icg ICGx1_ASAP7_75t_R 216432 193590 FS {CLK spare_c44_low ENA spare_c44_low SE spare_c44_low}}
  {spare_c44_xor2 XOR2x1_ASAP7_75t_R 216432 192780 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_xnor2 XNOR2x1_ASAP7_75t_R 216432 193860 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_ao22 AO22x1_ASAP7_75t_R 216000 193050 FS {A1 spare_c44_low A2 spare_c44_low B1 spare_c44_low B2 spare_c44_low}}
  {spare_c44_aoi21 AOI21x1_ASAP7_75t_R 216000 193590 FS {A1 spare_c44_high A2 spare_c44_high B spare_c44_high}}
  {spare_c44_oai21 OAI21x1_ASAP7_75t_R 217350 192510 FS {A1 spare_c44_high A2 spare_c44_high B spare_c44_high}}
  {spare_c44_buf4 BUFx4_ASAP7_75t_R 216108 193320 N {A spare_c44_high}}
  {spare_c44_inv4 INVx4_ASAP7_75t_R 215622 193320 N {A spare_c44_high}}
  {spare_c44_nand2 NAND2x1_ASAP7_75t_R 216108 192780 N {A spare_c44_high B spare_c44_high}}
  {spare_c44_nor2 NOR2x1_ASAP7_75t_R 216378 192510 FS {A spare_c44_low B spare_c44_low}}
  {spare_c44_and2 AND2x2_ASAP7_75t_R 216378 194130 FS {A spare_c44_high B spare_c44_high}}
  {spare_c44_or2 OR2x2_ASAP7_75t_R 216108 193860 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_buf2 BUFx2_ASAP7_75t_R 215730 193050 FS {A spare_c44_high}}
  {spare_c44_inv1 INVx1_ASAP7_75t_R 215838 193590 FS {A spare_c44_high}}
  {spare_c44_tiehi TIEHIx1_ASAP7_75t_R 215460 193320 N {H spare_c44_high}}
  {spare_c44_tielo TIELOx1_ASAP7_75t_R 216540 192240 N {L spare_c44_low}}
  {spare_c45_dff0 SDFHx1_ASAP7_75t_R 1188 210330 FS {CLK spare_c45_low D spare_c45_low SE spare_c45_low SI spare_c45_low}}
  {spare_c45_dff1 SDFHx1_ASAP7_75t_R 1188 210600 N {CLK spare_c45_low D spare_c45_low SE spare_c45_low SI spare_c45_low}}
  {spare_c45_icg ICGx1_ASAP7_75t_R 1404 210060 N {CLK spare_c45_low ENA spare_c45_low SE spare_c45_low}}
  {spare_c45_xor2 XOR2x1_ASAP7_75t_R 1566 209790 FS {A spare_c45_low B spare_c45_low}}
  {spare_c45_xnor2 XNOR2x1_ASAP7_75t_R 1350 210870 FS {A spare_c45_low B spare_c45_low}}
  {spare_c45_ao22 AO22x1_ASAP7_75t_R 1620 209520 N {A1 spare_c45_low A2 spare_c45_low B1 spare_c45_low B2 spare_c45_low}}
  {spare_c45_aoi21 AOI21x1_ASAP7_75t_R 1728 211140 N {A1 spare_c45_high A2 spare_c45_high B spare_c45_high}}
  {spare_c45_oai21 OAI21x1_ASAP7_75t_R 2538 210330 FS {A1 spare_c45_high A2 spare_c45_high B spare_c45_high}}
  {spare_c45_buf4 BUFx4_ASAP7_75t_R 2376 210060 N {A spare_c45_high}}
  {spare_c45_inv4 INVx4_ASAP7_75t_R 1242 209790 FS {A spare_c45_high}}
  {spare_c45_nand2 NAND2x1_ASAP7_75t_R 2214 210870 FS {A spare_c45_high B spare_c45_high}}
  {spare_c45_nor2 NOR2x1_ASAP7_75t_R 2214 209790 FS {A spare_c45_low B spare_c45_low}}
  {spare_c45_and2 AND2x2_ASAP7_75t_R 2538 210600 N {A spare_c45_high B spare_c45_high}}
  {spare_c45_or2 OR2x2_ASAP7_75t_R 1728 211410 FS {A spare_c45_low B spare_c45_low}}
  {spare_c45_buf2 BUFx2_ASAP7_75t_R 1728 209250 FS {A spare_c45_high}}
  {spare_c45_inv1 INVx1_ASAP7_75t_R 1242 210060 N {A spare_c45_high}}
  {spare_c45_tiehi TIEHIx1_ASAP7_75t_R 1188 210870 FS {H spare_c45_high}}
  {spare_c45_tielo TIELOx1_ASAP7_75t_R 1458 209520 N {L spare_c45_low}}
  {spare_c46_dff0 SDFHx1_ASAP7_75t_R 33318 210870 FS {CLK spare_c46_low D spare_c46_low SE spare_c46_low SI spare_c46_low}}
  {spare_c46_dff1 SDFHx1_ASAP7_75t_R 33318 211410 FS {CLK spare_c46_low D spare_c46_low SE spare_c46_low SI spare_c46_low}}
  {spare_c46_icg ICGx1_ASAP7_75t_R 33156 210330 FS {CLK spare_c46_low ENA spare_c46_low SE spare_c46_low}}
  {spare_c46_xor2 XOR2x1_ASAP7_75t_R 34020 211140 N {A spare_c46_low B spare_c46_low}}
  {spare_c46_xnor2 XNOR2x1_ASAP7_75t_R 34344 210600 N {A spare_c46_low B spare_c46_low}}
  {spare_c46_ao22 AO22x1_ASAP7_75t_R 33750 209790 FS {A1 spare_c46_low A2 spare_c46_low B1 spare_c46_low B2 spare_c46_low}}
  {spare_c46_aoi21 AOI21x1_ASAP7_75t_R 34668 210870 FS {A1 spare_c46_high A2 spare_c46_high B spare_c46_high}}
  {spare_c46_oai21 OAI21x1_ASAP7_75t_R 34182 211680 N {A1 spare_c46_high A2 spare_c46_high B spare_c46_high}}
  {spare_c46_buf4 BUFx4_ASAP7_75t_R 33318 210600 N {A spare_c46_high}}
  {spare_c46_inv4 INVx4_ASAP7_75t_R 34560 210330 FS {A spare_c46_high}}
  {spare_c46_nand2 NAND2x1_ASAP7_75t_R 33804 209520 N {A spare_c46_high B spare_c46_high}}
  {spare_c46_nor2 NOR2x1_ASAP7_75t_R 34992 210600 N {A spare_c46_low B spare_c46_low}}
  {spare_c46_and2 AND2x2_ASAP7_75t_R 34884 210330 FS {A spare_c46_high B spare_c46_high}}
  {spare_c46_or2 OR2x2_ASAP7_75t_R 34614 211680 N {A spare_c46_low B spare_c46_low}}
  {spare_c46_buf2 BUFx2_ASAP7_75t_R 34668 211140 N {A spare_c46_high}}
  {spare_c46_inv1 INVx1_ASAP7_75t_R 33156 211410 FS {A spare_c46_high}}
  {spare_c46_tiehi TIEHIx1_ASAP7_75t_R 34668 211410 FS {H spare_c46_high}}
  {spare_c46_tielo TIELOx1_ASAP7_75t_R 33372 211680 N {L spare_c46_low}}
  {spare_c47_dff0 SDFHx1_ASAP7_75t_R 58536 210330 FS {CLK spare_c47_low D spare_c47_low SE spare_c47_low SI spare_c47_low}}
  {spare_c47_dff1 SDFHx1_ASAP7_75t_R 58536 210600 N {CLK spare_c47_low D spare_c47_low SE spare_c47_low SI spare_c47_low}}
  {spare_c47_icg ICGx1_ASAP7_75t_R 58698 210060 N {CLK spare_c47_low ENA spare_c47_low SE spare_c47_low}}
  {spare_c47_xor2 XOR2x1_ASAP7_75t_R 58860 210870 FS {A spare_c47_low B spare_c47_low}}
  {spare_c47_xnor2 XNOR2x1_ASAP7_75t_R 58860 209790 FS {A spare_c47_low B spare_c47_low}}
  {spare_c47_ao22 AO22x1_ASAP7_75t_R 58968 211140 N {A1 spare_c47_low A2 spare_c47_low B1 spare_c47_low B2 spare_c47_low}}
  {spare_c47_aoi21 AOI21x1_ASAP7_75t_R 58968 209520 N {A1 spare_c47_high A2 spare_c47_high B spare_c47_high}}
  {spare_c47_oai21 OAI21x1_ASAP7_75t_R 58104 210330 FS {A1 spare_c47_high A2 spare_c47_high B spare_c47_high}}
  {spare_c47_buf4 BUFx4_ASAP7_75t_R 59886 210330 FS {A spare_c47_high}}
  {spare_c47_inv4 INVx4_ASAP7_75t_R 58374 210060 N {A spare_c47_high}}
  {spare_c47_nand2 NAND2x1_ASAP7_75t_R 59670 210060 N {A spare_c47_high B spare_c47_high}}
  {spare_c47_nor2 NOR2x1_ASAP7_75t_R 58536 210870 FS {A spare_c47_low B spare_c47_low}}
  {spare_c47_and2 AND2x2_ASAP7_75t_R 59508 210870 FS {A spare_c47_high B spare_c47_high}}
  {spare_c47_or2 OR2x2_ASAP7_75t_R 58536 209790 FS {A spare_c47_low B spare_c47_low}}
  {spare_c47_buf2 BUFx2_ASAP7_75t_R 59508 209790 FS {A spare_c47_high}}
  {spare_c47_inv1 INVx1_ASAP7_75t_R 58374 210600 N {A spare_c47_high}}
  {spare_c47_tiehi TIEHIx1_ASAP7_75t_R 59886 210600 N {H spare_c47_high}}
  {spare_c47_tielo TIELOx1_ASAP7_75t_R 59130 211410 FS {L spare_c47_low}}
  {spare_c48_dff0 SDFHx1_ASAP7_75t_R 90072 210330 FS {CLK spare_c48_low D spare_c48_low SE spare_c48_low SI spare_c48_low}}
  {spare_c48_dff1 SDFHx1_ASAP7_75t_R 90072 210600 N {CLK spare_c48_low D spare_c48_low SE spare_c48_low SI spare_c48_low}}
  {spare_c48_icg ICGx1_ASAP7_75t_R 90234 210870 FS {CLK spare_c48_low ENA spare_c48_low SE spare_c48_low}}
  {spare_c48_xor2 XOR2x1_ASAP7_75t_R 90126 210060 N {A spare_c48_low B spare_c48_low}}
  {spare_c48_xnor2 XNOR2x1_ASAP7_75t_R 90450 209790 FS {A spare_c48_low B spare_c48_low}}
  {spare_c48_ao22 AO22x1_ASAP7_75t_R 90504 211140 N {A1 spare_c48_low A2 spare_c48_low B1 spare_c48_low B2 spare_c48_low}}
  {spare_c48_aoi21 AOI21x1_ASAP7_75t_R 90558 209520 N {A1 spare_c48_high A2 spare_c48_high B spare_c48_high}}
  {spare_c48_oai21 OAI21x1_ASAP7_75t_R 91422 210330 FS {A1 spare_c48_high A2 spare_c48_high B spare_c48_high}}
  {spare_c48_buf4 BUFx4_ASAP7_75t_R 90072 209790 FS {A spare_c48_high}}
  {spare_c48_inv4 INVx4_ASAP7_75t_R 91098 209790 FS {A spare_c48_high}}
  {spare_c48_nand2 NAND2x1_ASAP7_75t_R 90558 211410 FS {A spare_c48_high B spare_c48_high}}
  {spare_c48_nor2 NOR2x1_ASAP7_75t_R 91422 210600 N {A spare_c48_low B spare_c48_low}}
  {spare_c48_and2 AND2x2_ASAP7_75t_R 90558 209250 FS {A spare_c48_high B spare_c48_high}}
  {spare_c48_or2 OR2x2_ASAP7_75t_R 91206 210870 FS {A spare_c48_low B spare_c48_low}}
  {spare_c48_buf2 BUFx2_ASAP7_75t_R 90234 211140 N {A spare_c48_high}}
  {spare_c48_inv1 INVx1_ASAP7_75t_R 90396 209520 N {A spare_c48_high}}
  {spare_c48_tiehi TIEHIx1_ASAP7_75t_R 90990 211140 N {H spare_c48_high}}
  {spare_c48_tielo TIELOx1_ASAP7_75t_R 90072 210870 FS {L spare_c48_low}}
  {spare_c49_dff0 SDFHx1_ASAP7_75t_R 118368 209250 FS {CLK spare_c49_low D spare_c49_low SE spare_c49_low SI spare_c49_low}}
  {spare_c49_dff1 SDFHx1_ASAP7_75t_R 118368 212490 FS {CLK spare_c49_low D spare_c49_low SE spare_c49_low SI spare_c49_low}}
  {spare_c49_icg ICGx1_ASAP7_75t_R 119718 209250 FS {CLK spare_c49_low ENA spare_c49_low SE spare_c49_low}}
  {spare_c49_xor2 XOR2x1_ASAP7_75t_R 118692 210600 N {A spare_c49_low B spare_c49_low}}
  {spare_c49_xnor2 XNOR2x1_ASAP7_75t_R 120042 209520 N {A spare_c49_low B spare_c49_low}}
  {spare_c49_ao22 AO22x1_ASAP7_75t_R 117882 209520 N {A1 spare_c49_low A2 spare_c49_low B1 spare_c49_low B2 spare_c49_low}}
  {spare_c49_aoi21 AOI21x1_ASAP7_75t_R 119070 208710 FS {A1 spare_c49_high A2 spare_c49_high B spare_c49_high}}
  {spare_c49_oai21 OAI21x1_ASAP7_75t_R 118152 210060 N {A1 spare_c49_high A2 spare_c49_high B spare_c49_high}}
  {spare_c49_buf4 BUFx4_ASAP7_75t_R 118800 209520 N {A spare_c49_high}}
  {spare_c49_inv4 INVx4_ASAP7_75t_R 117882 209250 FS {A spare_c49_high}}
  {spare_c49_nand2 NAND2x1_ASAP7_75t_R 118476 210330 FS {A spare_c49_high B spare_c49_high}}
  {spare_c49_nor2 NOR2x1_ASAP7_75t_R 119070 207900 N {A spare_c49_low B spare_c49_low}}
  {spare_c49_and2 AND2x2_ASAP7_75t_R 118098 208440 N {A spare_c49_high B spare_c49_high}}
  {spare_c49_or2 OR2x2_ASAP7_75t_R 118854 210870 FS {A spare_c49_low B spare_c49_low}}
  {spare_c49_buf2 BUFx2_ASAP7_75t_R 118206 210330 FS {A spare_c49_high}}
  {spare_c49_inv1 INVx1_ASAP7_75t_R 119124 209790 FS {A spare_c49_high}}
  {spare_c49_tiehi TIEHIx1_ASAP7_75t_R 119502 209520 N {H spare_c49_high}}
  {spare_c49_tielo TIELOx1_ASAP7_75t_R 119988 208980 N {L spare_c49_low}}
  {spare_c50_dff0 SDFHx1_ASAP7_75t_R 148392 210330 FS {CLK spare_c50_low D spare_c50_low SE spare_c50_low SI spare_c50_low}}
  {spare_c50_dff1 SDFHx1_ASAP7_75t_R 148392 210600 N {CLK spare_c50_low D spare_c50_low SE spare_c50_low SI spare_c50_low}}
  {spare_c50_icg ICGx1_ASAP7_75t_R 148608 210060 N {CLK spare_c50_low ENA spare_c50_low SE spare_c50_low}}
  {spare_c50_xor2 XOR2x1_ASAP7_75t_R 148716 210870 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_xnor2 XNOR2x1_ASAP7_75t_R 148716 209790 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_ao22 AO22x1_ASAP7_75t_R 148824 211140 N {A1 spare_c50_low A2 spare_c50_low B1 spare_c50_low B2 spare_c50_low}}
  {spare_c50_aoi21 AOI21x1_ASAP7_75t_R 148824 209520 N {A1 spare_c50_high A2 spare_c50_high B spare_c50_high}}
  {spare_c50_oai21 OAI21x1_ASAP7_75t_R 149742 210330 FS {A1 spare_c50_high A2 spare_c50_high B spare_c50_high}}
  {spare_c50_buf4 BUFx4_ASAP7_75t_R 149580 210060 N {A spare_c50_high}}
  {spare_c50_inv4 INVx4_ASAP7_75t_R 149364 209790 FS {A spare_c50_high}}
  {spare_c50_nand2 NAND2x1_ASAP7_75t_R 148392 210870 FS {A spare_c50_high B spare_c50_high}}
  {spare_c50_nor2 NOR2x1_ASAP7_75t_R 149364 210870 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_and2 AND2x2_ASAP7_75t_R 148878 211410 FS {A spare_c50_high B spare_c50_high}}
  {spare_c50_or2 OR2x2_ASAP7_75t_R 149742 210600 N {A spare_c50_low B spare_c50_low}}
  {spare_c50_buf2 BUFx2_ASAP7_75t_R 148932 209250 FS {A spare_c50_high}}
  {spare_c50_inv1 INVx1_ASAP7_75t_R 148446 210060 N {A spare_c50_high}}
  {spare_c50_tiehi TIEHIx1_ASAP7_75t_R 149256 209520 N {H spare_c50_high}}
  {spare_c50_tielo TIELOx1_ASAP7_75t_R 148662 211140 N {L spare_c50_low}}
  {spare_c51_dff0 SDFHx1_ASAP7_75t_R 175986 210060 N {CLK spare_c51_low D spare_c51_low SE spare_c51_low SI spare_c51_low}}
  {spare_c51_dff1 SDFHx1_ASAP7_75t_R 176040 211140 N {CLK spare_c51_low D spare_c51_low SE spare_c51_low SI spare_c51_low}}
  {spare_c51_icg ICGx1_ASAP7_75t_R 176310 209790 FS {CLK spare_c51_low ENA spare_c51_low SE spare_c51_low}}
  {spare_c51_xor2 XOR2x1_ASAP7_75t_R 177336 210060 N {A spare_c51_low B spare_c51_low}}
  {spare_c51_xnor2 XNOR2x1_ASAP7_75t_R 175176 210060 N {A spare_c51_low B spare_c51_low}}
  {spare_c51_ao22 AO22x1_ASAP7_75t_R 176418 211410 FS {A1 spare_c51_low A2 spare_c51_low B1 spare_c51_low B2 spare_c51_low}}
  {spare_c51_aoi21 AOI21x1_ASAP7_75t_R 177984 210060 N {A1 spare_c51_high A2 spare_c51_high B spare_c51_high}}
  {spare_c51_oai21 OAI21x1_ASAP7_75t_R 177768 209790 FS {A1 spare_c51_high A2 spare_c51_high B spare_c51_high}}
  {spare_c51_buf4 BUFx4_ASAP7_75t_R 176850 210870 FS {A spare_c51_high}}
  {spare_c51_inv4 INVx4_ASAP7_75t_R 176094 209520 N {A spare_c51_high}}
  {spare_c51_nand2 NAND2x1_ASAP7_75t_R 177282 209790 FS {A spare_c51_high B spare_c51_high}}
  {spare_c51_nor2 NOR2x1_ASAP7_75t_R 176040 208980 N {A spare_c51_low B spare_c51_low}}
  {spare_c51_and2 AND2x2_ASAP7_75t_R 176742 208710 FS {A spare_c51_high B spare_c51_high}}
  {spare_c51_or2 OR2x2_ASAP7_75t_R 175338 209520 N {A spare_c51_low B spare_c51_low}}
  {spare_c51_buf2 BUFx2_ASAP7_75t_R 177390 210870 FS {A spare_c51_high}}
  {spare_c51_inv1 INVx1_ASAP7_75t_R 176472 210330 FS {A spare_c51_high}}
  {spare_c51_tiehi TIEHIx1_ASAP7_75t_R 177444 210330 FS {H spare_c51_high}}
  {spare_c51_tielo TIELOx1_ASAP7_75t_R 176796 208980 N {L spare_c51_low}}
  {spare_c52_dff0 SDFHx1_ASAP7_75t_R 206712 210330 FS {CLK spare_c52_low D spare_c52_low SE spare_c52_low SI spare_c52_low}}
  {spare_c52_dff1 SDFHx1_ASAP7_75t_R 206712 210060 N {CLK spare_c52_low D spare_c52_low SE spare_c52_low SI spare_c52_low}}
  {spare_c52_icg ICGx1_ASAP7_75t_R 206928 210870 FS {CLK spare_c52_low ENA spare_c52_low SE spare_c52_low}}
  {spare_c52_xor2 XOR2x1_ASAP7_75t_R 207036 209520 N {A spare_c52_low B spare_c52_low}}
  {spare_c52_xnor2 XNOR2x1_ASAP7_75t_R 207846 210600 N {A spare_c52_low B spare_c52_low}}
  {spare_c52_ao22 AO22x1_ASAP7_75t_R 207144 209250 FS {A1 spare_c52_low A2 spare_c52_low B1 spare_c52_low B2 spare_c52_low}}
  {spare_c52_aoi21 AOI21x1_ASAP7_75t_R 207252 211410 FS {A1 spare_c52_high A2 spare_c52_high B spare_c52_high}}
  {spare_c52_oai21 OAI21x1_ASAP7_75t_R 208062 210060 N {A1 spare_c52_high A2 spare_c52_high B spare_c52_high}}
  {spare_c52_buf4 BUFx4_ASAP7_75t_R 206712 209790 FS {A spare_c52_high}}
  {spare_c52_inv4 INVx4_ASAP7_75t_R 207900 210870 FS {A spare_c52_high}}
  {spare_c52_nand2 NAND2x1_ASAP7_75t_R 206712 209520 N {A spare_c52_high B spare_c52_high}}
  {spare_c52_nor2 NOR2x1_ASAP7_75t_R 207684 209520 N {A spare_c52_low B spare_c52_low}}
  {spare_c52_and2 AND2x2_ASAP7_75t_R 207792 211140 N {A spare_c52_high B spare_c52_high}}
  {spare_c52_or2 OR2x2_ASAP7_75t_R 207198 211680 N {A spare_c52_low B spare_c52_low}}
  {spare_c52_buf2 BUFx2_ASAP7_75t_R 208602 210330 FS {A spare_c52_high}}
  {spare_c52_inv1 INVx1_ASAP7_75t_R 207414 209790 FS {A spare_c52_high}}
  {spare_c52_tiehi TIEHIx1_ASAP7_75t_R 208062 210330 FS {H spare_c52_high}}
  {spare_c52_tielo TIELOx1_ASAP7_75t_R 207306 208980 N {L spare_c52_low}}
  {spare_c53_dff0 SDFHx1_ASAP7_75t_R 233172 210870 FS {CLK spare_c53_low D spare_c53_low SE spare_c53_low SI spare_c53_low}}
  {spare_c53_dff1 SDFHx1_ASAP7_75t_R 233172 212220 N {CLK spare_c53_low D spare_c53_low SE spare_c53_low SI spare_c53_low}}
  {spare_c53_icg ICGx1_ASAP7_75t_R 233064 211410 FS {CLK spare_c53_low ENA spare_c53_low SE spare_c53_low}}
  {spare_c53_xor2 XOR2x1_ASAP7_75t_R 234414 210600 N {A spare_c53_low B spare_c53_low}}
  {spare_c53_xnor2 XNOR2x1_ASAP7_75t_R 233442 209520 N {A spare_c53_low B spare_c53_low}}
  {spare_c53_ao22 AO22x1_ASAP7_75t_R 233334 210600 N {A1 spare_c53_low A2 spare_c53_low B1 spare_c53_low B2 spare_c53_low}}
  {spare_c53_aoi21 AOI21x1_ASAP7_75t_R 233604 210060 N {A1 spare_c53_high A2 spare_c53_high B spare_c53_high}}
  {spare_c53_oai21 OAI21x1_ASAP7_75t_R 234522 210870 FS {A1 spare_c53_high A2 spare_c53_high B spare_c53_high}}
  {spare_c53_buf4 BUFx4_ASAP7_75t_R 233550 211950 FS {A spare_c53_high}}
  {spare_c53_inv4 INVx4_ASAP7_75t_R 234090 211680 N {A spare_c53_high}}
  {spare_c53_nand2 NAND2x1_ASAP7_75t_R 232254 210870 FS {A spare_c53_high B spare_c53_high}}
  {spare_c53_nor2 NOR2x1_ASAP7_75t_R 234090 211950 FS {A spare_c53_low B spare_c53_low}}
  {spare_c53_and2 AND2x2_ASAP7_75t_R 234630 210330 FS {A spare_c53_high B spare_c53_high}}
  {spare_c53_or2 OR2x2_ASAP7_75t_R 233226 209790 FS {A spare_c53_low B spare_c53_low}}
  {spare_c53_buf2 BUFx2_ASAP7_75t_R 235332 210870 FS {A spare_c53_high}}
  {spare_c53_inv1 INVx1_ASAP7_75t_R 233874 211140 N {A spare_c53_high}}
  {spare_c53_tiehi TIEHIx1_ASAP7_75t_R 234792 211140 N {H spare_c53_high}}
  {spare_c53_tielo TIELOx1_ASAP7_75t_R 232902 211410 FS {L spare_c53_low}}
  {spare_c54_dff0 SDFHx1_ASAP7_75t_R 14958 225180 N {CLK spare_c54_low D spare_c54_low SE spare_c54_low SI spare_c54_low}}
  {spare_c54_dff1 SDFHx1_ASAP7_75t_R 14958 224910 FS {CLK spare_c54_low D spare_c54_low SE spare_c54_low SI spare_c54_low}}
  {spare_c54_icg ICGx1_ASAP7_75t_R 15120 224370 FS {CLK spare_c54_low ENA spare_c54_low SE spare_c54_low}}
  {spare_c54_xor2 XOR2x1_ASAP7_75t_R 15174 224640 N {A spare_c54_low B spare_c54_low}}
  {spare_c54_xnor2 XNOR2x1_ASAP7_75t_R 16308 225180 N {A spare_c54_low B spare_c54_low}}
  {spare_c54_ao22 AO22x1_ASAP7_75t_R 14472 225180 N {A1 spare_c54_low A2 spare_c54_low B1 spare_c54_low B2 spare_c54_low}}
  {spare_c54_aoi21 AOI21x1_ASAP7_75t_R 15444 224100 N {A1 spare_c54_high A2 spare_c54_high B spare_c54_high}}
  {spare_c54_oai21 OAI21x1_ASAP7_75t_R 14526 224910 FS {A1 spare_c54_high A2 spare_c54_high B spare_c54_high}}
  {spare_c54_buf4 BUFx4_ASAP7_75t_R 14796 224640 N {A spare_c54_high}}
  {spare_c54_inv4 INVx4_ASAP7_75t_R 14148 225180 N {A spare_c54_high}}
  {spare_c54_nand2 NAND2x1_ASAP7_75t_R 15444 223830 FS {A spare_c54_high B spare_c54_high}}
  {spare_c54_nor2 NOR2x1_ASAP7_75t_R 15120 224100 N {A spare_c54_low B spare_c54_low}}
  {spare_c54_and2 AND2x2_ASAP7_75t_R 14796 224370 FS {A spare_c54_high B spare_c54_high}}
  {spare_c54_or2 OR2x2_ASAP7_75t_R 16092 224370 FS {A spare_c54_low B spare_c54_low}}
  {spare_c54_buf2 BUFx2_ASAP7_75t_R 15876 224100 N {A spare_c54_high}}
  {spare_c54_inv1 INVx1_ASAP7_75t_R 16308 224910 FS {A spare_c54_high}}
  {spare_c54_tiehi TIEHIx1_ASAP7_75t_R 16416 224640 N {H spare_c54_high}}
  {spare_c54_tielo TIELOx1_ASAP7_75t_R 14364 224910 FS {L spare_c54_low}}
  {spare_c55_dff0 SDFHx1_ASAP7_75t_R 44010 225180 N {CLK spare_c55_low D spare_c55_low SE spare_c55_low SI spare_c55_low}}
  {spare_c55_dff1 SDFHx1_ASAP7_75t_R 44010 224910 FS {CLK spare_c55_low D spare_c55_low SE spare_c55_low SI spare_c55_low}}
  {spare_c55_icg ICGx1_ASAP7_75t_R 44172 224640 N {CLK spare_c55_low ENA spare_c55_low SE spare_c55_low}}
  {spare_c55_xor2 XOR2x1_ASAP7_75t_R 44388 224370 FS {A spare_c55_low B spare_c55_low}}
  {spare_c55_xnor2 XNOR2x1_ASAP7_75t_R 45360 225180 N {A spare_c55_low B spare_c55_low}}
  {spare_c55_ao22 AO22x1_ASAP7_75t_R 43524 225180 N {A1 spare_c55_low A2 spare_c55_low B1 spare_c55_low B2 spare_c55_low}}
  {spare_c55_aoi21 AOI21x1_ASAP7_75t_R 44442 224100 N {A1 spare_c55_high A2 spare_c55_high B spare_c55_high}}
  {spare_c55_oai21 OAI21x1_ASAP7_75t_R 43578 224910 FS {A1 spare_c55_high A2 spare_c55_high B spare_c55_high}}
  {spare_c55_buf4 BUFx4_ASAP7_75t_R 45360 224910 FS {A spare_c55_high}}
  {spare_c55_inv4 INVx4_ASAP7_75t_R 43848 224640 N {A spare_c55_high}}
  {spare_c55_nand2 NAND2x1_ASAP7_75t_R 45144 224640 N {A spare_c55_high B spare_c55_high}}
  {spare_c55_nor2 NOR2x1_ASAP7_75t_R 44064 224370 FS {A spare_c55_low B spare_c55_low}}
  {spare_c55_and2 AND2x2_ASAP7_75t_R 43200 225180 N {A spare_c55_high B spare_c55_high}}
  {spare_c55_or2 OR2x2_ASAP7_75t_R 45036 224370 FS {A spare_c55_low B spare_c55_low}}
  {spare_c55_buf2 BUFx2_ASAP7_75t_R 44550 223830 FS {A spare_c55_high}}
  {spare_c55_inv1 INVx1_ASAP7_75t_R 44874 224100 N {A spare_c55_high}}
  {spare_c55_tiehi TIEHIx1_ASAP7_75t_R 46008 225180 N {H spare_c55_high}}
  {spare_c55_tielo TIELOx1_ASAP7_75t_R 44280 224100 N {L spare_c55_low}}
  {spare_c56_dff0 SDFHx1_ASAP7_75t_R 73332 225180 N {CLK spare_c56_low D spare_c56_low SE spare_c56_low SI spare_c56_low}}
  {spare_c56_dff1 SDFHx1_ASAP7_75t_R 73332 224910 FS {CLK spare_c56_low D spare_c56_low SE spare_c56_low SI spare_c56_low}}
  {spare_c56_icg ICGx1_ASAP7_75t_R 73494 224640 N {CLK spare_c56_low ENA spare_c56_low SE spare_c56_low}}
  {spare_c56_xor2 XOR2x1_ASAP7_75t_R 74682 225180 N {A spare_c56_low B spare_c56_low}}
  {spare_c56_xnor2 XNOR2x1_ASAP7_75t_R 72684 224910 FS {A spare_c56_low B spare_c56_low}}
  {spare_c56_ao22 AO22x1_ASAP7_75t_R 73008 224640 N {A1 spare_c56_low A2 spare_c56_low B1 spare_c56_low B2 spare_c56_low}}
  {spare_c56_aoi21 AOI21x1_ASAP7_75t_R 73170 224370 FS {A1 spare_c56_high A2 spare_c56_high B spare_c56_high}}
  {spare_c56_oai21 OAI21x1_ASAP7_75t_R 73764 223560 N {A1 spare_c56_high A2 spare_c56_high B spare_c56_high}}
  {spare_c56_buf4 BUFx4_ASAP7_75t_R 72306 224910 FS {A spare_c56_high}}
  {spare_c56_inv4 INVx4_ASAP7_75t_R 75600 225180 N {A spare_c56_high}}
  {spare_c56_nand2 NAND2x1_ASAP7_75t_R 72846 224370 FS {A spare_c56_high B spare_c56_high}}
  {spare_c56_nor2 NOR2x1_ASAP7_75t_R 74412 223830 FS {A spare_c56_low B spare_c56_low}}
  {spare_c56_and2 AND2x2_ASAP7_75t_R 73602 223290 FS {A spare_c56_high B spare_c56_high}}
  {spare_c56_or2 OR2x2_ASAP7_75t_R 76032 225180 N {A spare_c56_low B spare_c56_low}}
  {spare_c56_buf2 BUFx2_ASAP7_75t_R 74736 223830 FS {A spare_c56_high}}
  {spare_c56_inv1 INVx1_ASAP7_75t_R 73926 224370 FS {A spare_c56_high}}
  {spare_c56_tiehi TIEHIx1_ASAP7_75t_R 74682 224910 FS {H spare_c56_high}}
  {spare_c56_tielo TIELOx1_ASAP7_75t_R 72846 224640 N {L spare_c56_low}}
  {spare_c57_dff0 SDFHx1_ASAP7_75t_SL 103356 225180 N {CLK spare_c57_low D spare_c57_low SE spare_c57_low SI spare_c57_low}}
  {spare_c57_dff1 SDFHx1_ASAP7_75t_SL 104706 225180 N {CLK spare_c57_low D spare_c57_low SE spare_c57_low SI spare_c57_low}}
  {spare_c57_icg ICGx1_ASAP7_75t_SL 104760 223830 FS {CLK spare_c57_low ENA spare_c57_low SE spare_c57_low}}
  {spare_c57_xor2 XOR2x1_ASAP7_75t_SL 103788 224640 N {A spare_c57_low B spare_c57_low}}
  {spare_c57_xnor2 XNOR2x1_ASAP7_75t_SL 103086 223560 N {A spare_c57_low B spare_c57_low}}
  {spare_c57_ao22 AO22x1_ASAP7_75t_SL 102978 224910 FS {A1 spare_c57_low A2 spare_c57_low B1 spare_c57_low B2 spare_c57_low}}
  {spare_c57_aoi21 AOI21x1_ASAP7_75t_SL 106056 225180 N {A1 spare_c57_high A2 spare_c57_high B spare_c57_high}}
  {spare_c57_oai21 OAI21x1_ASAP7_75t_SL 105948 224910 FS {A1 spare_c57_high A2 spare_c57_high B spare_c57_high}}
  {spare_c57_buf4 BUFx4_ASAP7_75t_SL 103896 224100 N {A spare_c57_high}}
  {spare_c57_inv4 INVx4_ASAP7_75t_SL 103842 224370 FS {A spare_c57_high}}
  {spare_c57_nand2 NAND2x1_ASAP7_75t_SL 104868 224910 FS {A spare_c57_high B spare_c57_high}}
  {spare_c57_nor2 NOR2x1_ASAP7_75t_SL 103356 223830 FS {A spare_c57_low B spare_c57_low}}
  {spare_c57_and2 AND2x2_ASAP7_75t_SL 103356 223290 FS {A spare_c57_high B spare_c57_high}}
  {spare_c57_or2 OR2x2_ASAP7_75t_SL 105246 224100 N {A spare_c57_low B spare_c57_low}}
  {spare_c57_buf2 BUFx2_ASAP7_75t_SL 105516 224910 FS {A spare_c57_high}}
  {spare_c57_inv1 INVx1_ASAP7_75t_SL 102492 224640 N {A spare_c57_high}}
  {spare_c57_tiehi TIEHIx1_ASAP7_75t_SL 104760 223560 N {H spare_c57_high}}
  {spare_c57_tielo TIELOx1_ASAP7_75t_SL 106488 225180 N {L spare_c57_low}}
  {spare_c58_dff0 SDFHx1_ASAP7_75t_R 131220 225180 N {CLK spare_c58_low D spare_c58_low SE spare_c58_low SI spare_c58_low}}
  {spare_c58_dff1 SDFHx1_ASAP7_75t_R 131220 224910 FS {CLK spare_c58_low D spare_c58_low SE spare_c58_low SI spare_c58_low}}
  {spare_c58_icg ICGx1_ASAP7_75t_R 131436 224640 N {CLK spare_c58_low ENA spare_c58_low SE spare_c58_low}}
  {spare_c58_xor2 XOR2x1_ASAP7_75t_R 131544 224370 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_xnor2 XNOR2x1_ASAP7_75t_R 130572 225180 N {A spare_c58_low B spare_c58_low}}
  {spare_c58_ao22 AO22x1_ASAP7_75t_R 132570 225180 N {A1 spare_c58_low A2 spare_c58_low B1 spare_c58_low B2 spare_c58_low}}
  {spare_c58_aoi21 AOI21x1_ASAP7_75t_R 131652 224100 N {A1 spare_c58_high A2 spare_c58_high B spare_c58_high}}
  {spare_c58_oai21 OAI21x1_ASAP7_75t_R 130788 224910 FS {A1 spare_c58_high A2 spare_c58_high B spare_c58_high}}
  {spare_c58_buf4 BUFx4_ASAP7_75t_R 132570 224910 FS {A spare_c58_high}}
  {spare_c58_inv4 INVx4_ASAP7_75t_R 131112 224640 N {A spare_c58_high}}
  {spare_c58_nand2 NAND2x1_ASAP7_75t_R 132408 224640 N {A spare_c58_high B spare_c58_high}}
  {spare_c58_nor2 NOR2x1_ASAP7_75t_R 132192 224370 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_and2 AND2x2_ASAP7_75t_R 133056 225180 N {A spare_c58_high B spare_c58_high}}
  {spare_c58_or2 OR2x2_ASAP7_75t_R 131220 224370 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_buf2 BUFx2_ASAP7_75t_R 131760 223830 FS {A spare_c58_high}}
  {spare_c58_inv1 INVx1_ASAP7_75t_R 132084 224100 N {A spare_c58_high}}
  {spare_c58_tiehi TIEHIx1_ASAP7_75t_R 130410 225180 N {H spare_c58_high}}
  {spare_c58_tielo TIELOx1_ASAP7_75t_R 132948 224910 FS {L spare_c58_low}}
  {spare_c59_dff0 SDFHx1_ASAP7_75t_R 160272 225180 N {CLK spare_c59_low D spare_c59_low SE spare_c59_low SI spare_c59_low}}
  {spare_c59_dff1 SDFHx1_ASAP7_75t_R 160272 224910 FS {CLK spare_c59_low D spare_c59_low SE spare_c59_low SI spare_c59_low}}
  {spare_c59_icg ICGx1_ASAP7_75t_R 160488 224640 N {CLK spare_c59_low ENA spare_c59_low SE spare_c59_low}}
  {spare_c59_xor2 XOR2x1_ASAP7_75t_R 160596 224370 FS {A spare_c59_low B spare_c59_low}}
  {spare_c59_xnor2 XNOR2x1_ASAP7_75t_R 159624 225180 N {A spare_c59_low B spare_c59_low}}
  {spare_c59_ao22 AO22x1_ASAP7_75t_R 161622 225180 N {A1 spare_c59_low A2 spare_c59_low B1 spare_c59_low B2 spare_c59_low}}
  {spare_c59_aoi21 AOI21x1_ASAP7_75t_R 160704 224100 N {A1 spare_c59_high A2 spare_c59_high B spare_c59_high}}
  {spare_c59_oai21 OAI21x1_ASAP7_75t_R 159840 224910 FS {A1 spare_c59_high A2 spare_c59_high B spare_c59_high}}
  {spare_c59_buf4 BUFx4_ASAP7_75t_R 161622 224910 FS {A spare_c59_high}}
  {spare_c59_inv4 INVx4_ASAP7_75t_R 160164 224640 N {A spare_c59_high}}
  {spare_c59_nand2 NAND2x1_ASAP7_75t_R 161460 224640 N {A spare_c59_high B spare_c59_high}}
  {spare_c59_nor2 NOR2x1_ASAP7_75t_R 161244 224370 FS {A spare_c59_low B spare_c59_low}}
  {spare_c59_and2 AND2x2_ASAP7_75t_R 162108 225180 N {A spare_c59_high B spare_c59_high}}
  {spare_c59_or2 OR2x2_ASAP7_75t_R 160272 224370 FS {A spare_c59_low B spare_c59_low}}
  {spare_c59_buf2 BUFx2_ASAP7_75t_R 160812 223830 FS {A spare_c59_high}}
  {spare_c59_inv1 INVx1_ASAP7_75t_R 161136 224100 N {A spare_c59_high}}
  {spare_c59_tiehi TIEHIx1_ASAP7_75t_R 162000 224910 FS {H spare_c59_high}}
  {spare_c59_tielo TIELOx1_ASAP7_75t_R 159462 225180 N {L spare_c59_low}}
  {spare_c60_dff0 SDFHx1_ASAP7_75t_R 189378 225180 N {CLK spare_c60_low D spare_c60_low SE spare_c60_low SI spare_c60_low}}
  {spare_c60_dff1 SDFHx1_ASAP7_75t_R 189378 224910 FS {CLK spare_c60_low D spare_c60_low SE spare_c60_low SI spare_c60_low}}
  {spare_c60_icg ICGx1_ASAP7_75t_R 189594 224640 N {CLK spare_c60_low ENA spare_c60_low SE spare_c60_low}}
  {spare_c60_xor2 XOR2x1_ASAP7_75t_R 189756 224370 FS {A spare_c60_low B spare_c60_low}}
  {spare_c60_xnor2 XNOR2x1_ASAP7_75t_R 190728 225180 N {A spare_c60_low B spare_c60_low}}
  {spare_c60_ao22 AO22x1_ASAP7_75t_R 188892 225180 N {A1 spare_c60_low A2 spare_c60_low B1 spare_c60_low B2 spare_c60_low}}
  {spare_c60_aoi21 AOI21x1_ASAP7_75t_R 189864 224100 N {A1 spare_c60_high A2 spare_c60_high B spare_c60_high}}
  {spare_c60_oai21 OAI21x1_ASAP7_75t_R 190728 224910 FS {A1 spare_c60_high A2 spare_c60_high B spare_c60_high}}
  {spare_c60_buf4 BUFx4_ASAP7_75t_R 189000 224910 FS {A spare_c60_high}}
  {spare_c60_inv4 INVx4_ASAP7_75t_R 189270 224640 N {A spare_c60_high}}
  {spare_c60_nand2 NAND2x1_ASAP7_75t_R 190566 224640 N {A spare_c60_high B spare_c60_high}}
  {spare_c60_nor2 NOR2x1_ASAP7_75t_R 189432 224370 FS {A spare_c60_low B spare_c60_low}}
  {spare_c60_and2 AND2x2_ASAP7_75t_R 190404 224370 FS {A spare_c60_high B spare_c60_high}}
  {spare_c60_or2 OR2x2_ASAP7_75t_R 188568 225180 N {A spare_c60_low B spare_c60_low}}
  {spare_c60_buf2 BUFx2_ASAP7_75t_R 189918 223830 FS {A spare_c60_high}}
  {spare_c60_inv1 INVx1_ASAP7_75t_R 189702 224100 N {A spare_c60_high}}
  {spare_c60_tiehi TIEHIx1_ASAP7_75t_R 191376 225180 N {H spare_c60_high}}
  {spare_c60_tielo TIELOx1_ASAP7_75t_R 190296 224100 N {L spare_c60_low}}
  {spare_c61_dff0 SDFHx1_ASAP7_75t_R 218430 225180 N {CLK spare_c61_low D spare_c61_low SE spare_c61_low SI spare_c61_low}}
  {spare_c61_dff1 SDFHx1_ASAP7_75t_R 218430 224910 FS {CLK spare_c61_low D spare_c61_low SE spare_c61_low SI spare_c61_low}}
  {spare_c61_icg ICGx1_ASAP7_75t_R 218646 224640 N {CLK spare_c61_low ENA spare_c61_low SE spare_c61_low}}
  {spare_c61_xor2 XOR2x1_ASAP7_75t_R 218808 224370 FS {A spare_c61_low B spare_c61_low}}
  {spare_c61_xnor2 XNOR2x1_ASAP7_75t_R 219780 225180 N {A spare_c61_low B spare_c61_low}}
  {spare_c61_ao22 AO22x1_ASAP7_75t_R 217944 225180 N {A1 spare_c61_low A2 spare_c61_low B1 spare_c61_low B2 spare_c61_low}}
  {spare_c61_aoi21 AOI21x1_ASAP7_75t_R 218916 224100 N {A1 spare_c61_high A2 spare_c61_high B spare_c61_high}}
  {spare_c61_oai21 OAI21x1_ASAP7_75t_R 219780 224910 FS {A1 spare_c61_high A2 spare_c61_high B spare_c61_high}}
  {spare_c61_buf4 BUFx4_ASAP7_75t_R 218052 224910 FS {A spare_c61_high}}
  {spare_c61_inv4 INVx4_ASAP7_75t_R 218322 224640 N {A spare_c61_high}}
  {spare_c61_nand2 NAND2x1_ASAP7_75t_R 219618 224640 N {A spare_c61_high B spare_c61_high}}
  {spare_c61_nor2 NOR2x1_ASAP7_75t_R 218484 224370 FS {A spare_c61_low B spare_c61_low}}
  {spare_c61_and2 AND2x2_ASAP7_75t_R 217620 225180 N {A spare_c61_high B spare_c61_high}}
  {spare_c61_or2 OR2x2_ASAP7_75t_R 219456 224370 FS {A spare_c61_low B spare_c61_low}}
  {spare_c61_buf2 BUFx2_ASAP7_75t_R 218970 223830 FS {A spare_c61_high}}
  {spare_c61_inv1 INVx1_ASAP7_75t_R 218754 224100 N {A spare_c61_high}}
  {spare_c61_tiehi TIEHIx1_ASAP7_75t_R 220428 225180 N {H spare_c61_high}}
  {spare_c61_tielo TIELOx1_ASAP7_75t_R 219348 224100 N {L spare_c61_low}}
  {spare_c62_dff0 SDFHx1_ASAP7_75t_R 246726 225180 N {CLK spare_c62_low D spare_c62_low SE spare_c62_low SI spare_c62_low}}
  {spare_c62_dff1 SDFHx1_ASAP7_75t_R 246726 224910 FS {CLK spare_c62_low D spare_c62_low SE spare_c62_low SI spare_c62_low}}
  {spare_c62_icg ICGx1_ASAP7_75t_R 246888 224640 N {CLK spare_c62_low ENA spare_c62_low SE spare_c62_low}}
  {spare_c62_xor2 XOR2x1_ASAP7_75t_R 247104 224370 FS {A spare_c62_low B spare_c62_low}}
  {spare_c62_xnor2 XNOR2x1_ASAP7_75t_R 246078 225180 N {A spare_c62_low B spare_c62_low}}
  {spare_c62_ao22 AO22x1_ASAP7_75t_R 247158 224100 N {A1 spare_c62_low A2 spare_c62_low B1 spare_c62_low B2 spare_c62_low}}
  {spare_c62_aoi21 AOI21x1_ASAP7_75t_R 246294 224910 FS {A1 spare_c62_high A2 spare_c62_high B spare_c62_high}}
  {spare_c62_oai21 OAI21x1_ASAP7_75t_R 246456 224640 N {A1 spare_c62_high A2 spare_c62_high B spare_c62_high}}
  {spare_c62_buf4 BUFx4_ASAP7_75t_R 246726 224370 FS {A spare_c62_high}}
  {spare_c62_inv4 INVx4_ASAP7_75t_R 247752 224370 FS {A spare_c62_high}}
  {spare_c62_nand2 NAND2x1_ASAP7_75t_R 247212 223830 FS {A spare_c62_high B spare_c62_high}}
  {spare_c62_nor2 NOR2x1_ASAP7_75t_R 246834 224100 N {A spare_c62_low B spare_c62_low}}
  {spare_c62_and2 AND2x2_ASAP7_75t_R 247644 224100 N {A spare_c62_high B spare_c62_high}}
  {spare_c62_or2 OR2x2_ASAP7_75t_R 245970 224910 FS {A spare_c62_low B spare_c62_low}}
  {spare_c62_buf2 BUFx2_ASAP7_75t_R 247536 223830 FS {A spare_c62_high}}
  {spare_c62_inv1 INVx1_ASAP7_75t_R 247860 224640 N {A spare_c62_high}}
  {spare_c62_tiehi TIEHIx1_ASAP7_75t_R 245916 225180 N {H spare_c62_high}}
  {spare_c62_tielo TIELOx1_ASAP7_75t_R 246564 224370 FS {L spare_c62_low}}
  {spare_c63_dff0 SDFHx1_ASAP7_75t_R 113562 200070 FS {CLK spare_c63_low D spare_c63_low SE spare_c63_low SI spare_c63_low}}
  {spare_c63_dff1 SDFHx1_ASAP7_75t_R 113562 199800 N {CLK spare_c63_low D spare_c63_low SE spare_c63_low SI spare_c63_low}}
  {spare_c63_icg ICGx1_ASAP7_75t_R 113778 200340 N {CLK spare_c63_low ENA spare_c63_low SE spare_c63_low}}
  {spare_c63_xor2 XOR2x1_ASAP7_75t_R 113022 199530 FS {A spare_c63_low B spare_c63_low}}
  {spare_c63_xnor2 XNOR2x1_ASAP7_75t_R 112320 200070 FS {A spare_c63_low B spare_c63_low}}
  {spare_c63_ao22 AO22x1_ASAP7_75t_R 114048 200610 FS {A1 spare_c63_low A2 spare_c63_low B1 spare_c63_low B2 spare_c63_low}}
  {spare_c63_aoi21 AOI21x1_ASAP7_75t_R 114912 199800 N {A1 spare_c63_high A2 spare_c63_high B spare_c63_high}}
  {spare_c63_oai21 OAI21x1_ASAP7_75t_R 114426 198990 FS {A1 spare_c63_high A2 spare_c63_high B spare_c63_high}}
  {spare_c63_buf4 BUFx4_ASAP7_75t_R 112860 200340 N {A spare_c63_high}}
  {spare_c63_inv4 INVx4_ASAP7_75t_R 113940 198720 N {A spare_c63_high}}
  {spare_c63_nand2 NAND2x1_ASAP7_75t_R 114048 201690 FS {A spare_c63_high B spare_c63_high}}
  {spare_c63_nor2 NOR2x1_ASAP7_75t_R 113346 198990 FS {A spare_c63_low B spare_c63_low}}
  {spare_c63_and2 AND2x2_ASAP7_75t_R 113616 198720 N {A spare_c63_high B spare_c63_high}}
  {spare_c63_or2 OR2x2_ASAP7_75t_R 112536 200340 N {A spare_c63_low B spare_c63_low}}
  {spare_c63_buf2 BUFx2_ASAP7_75t_R 114912 200070 FS {A spare_c63_high}}
  {spare_c63_inv1 INVx1_ASAP7_75t_R 113400 199800 N {A spare_c63_high}}
  {spare_c63_tiehi TIEHIx1_ASAP7_75t_R 114372 200880 N {H spare_c63_high}}
  {spare_c63_tielo TIELOx1_ASAP7_75t_R 113508 199260 N {L spare_c63_low}}
  {spare_c64_dff0 SDFHx1_ASAP7_75t_R 170640 197370 FS {CLK spare_c64_low D spare_c64_low SE spare_c64_low SI spare_c64_low}}
  {spare_c64_dff1 SDFHx1_ASAP7_75t_R 170640 197640 N {CLK spare_c64_low D spare_c64_low SE spare_c64_low SI spare_c64_low}}
  {spare_c64_icg ICGx1_ASAP7_75t_R 170856 197100 N {CLK spare_c64_low ENA spare_c64_low SE spare_c64_low}}
  {spare_c64_xor2 XOR2x1_ASAP7_75t_R 170964 196830 FS {A spare_c64_low B spare_c64_low}}
  {spare_c64_xnor2 XNOR2x1_ASAP7_75t_R 170964 197910 FS {A spare_c64_low B spare_c64_low}}
  {spare_c64_ao22 AO22x1_ASAP7_75t_R 171072 196560 N {A1 spare_c64_low A2 spare_c64_low B1 spare_c64_low B2 spare_c64_low}}
  {spare_c64_aoi21 AOI21x1_ASAP7_75t_R 171072 198180 N {A1 spare_c64_high A2 spare_c64_high B spare_c64_high}}
  {spare_c64_oai21 OAI21x1_ASAP7_75t_R 171990 197370 FS {A1 spare_c64_high A2 spare_c64_high B spare_c64_high}}
  {spare_c64_buf4 BUFx4_ASAP7_75t_R 171828 197100 N {A spare_c64_high}}
  {spare_c64_inv4 INVx4_ASAP7_75t_R 170640 196830 FS {A spare_c64_high}}
  {spare_c64_nand2 NAND2x1_ASAP7_75t_R 170640 197910 FS {A spare_c64_high B spare_c64_high}}
  {spare_c64_nor2 NOR2x1_ASAP7_75t_R 171612 197910 FS {A spare_c64_low B spare_c64_low}}
  {spare_c64_and2 AND2x2_ASAP7_75t_R 171126 198450 FS {A spare_c64_high B spare_c64_high}}
  {spare_c64_or2 OR2x2_ASAP7_75t_R 171990 197640 N {A spare_c64_low B spare_c64_low}}
  {spare_c64_buf2 BUFx2_ASAP7_75t_R 171180 196290 FS {A spare_c64_high}}
  {spare_c64_inv1 INVx1_ASAP7_75t_R 171612 196830 FS {A spare_c64_high}}
  {spare_c64_tiehi TIEHIx1_ASAP7_75t_R 171504 198180 N {H spare_c64_high}}
  {spare_c64_tielo TIELOx1_ASAP7_75t_R 170910 196560 N {L spare_c64_low}}
  {spare_c65_dff0 SDFHx1_ASAP7_75t_R 19224 209250 FS {CLK spare_c65_low D spare_c65_low SE spare_c65_low SI spare_c65_low}}
  {spare_c65_dff1 SDFHx1_ASAP7_75t_R 19224 206280 N {CLK spare_c65_low D spare_c65_low SE spare_c65_low SI spare_c65_low}}
  {spare_c65_icg ICGx1_ASAP7_75t_R 19710 208980 N {CLK spare_c65_low ENA spare_c65_low SE spare_c65_low}}
  {spare_c65_xor2 XOR2x1_ASAP7_75t_R 19656 208440 N {A spare_c65_low B spare_c65_low}}
  {spare_c65_xnor2 XNOR2x1_ASAP7_75t_R 18414 209250 FS {A spare_c65_low B spare_c65_low}}
  {spare_c65_ao22 AO22x1_ASAP7_75t_R 19656 209790 FS {A1 spare_c65_low A2 spare_c65_low B1 spare_c65_low B2 spare_c65_low}}
  {spare_c65_aoi21 AOI21x1_ASAP7_75t_R 19818 210330 FS {A1 spare_c65_high A2 spare_c65_high B spare_c65_high}}
  {spare_c65_oai21 OAI21x1_ASAP7_75t_R 18846 208710 FS {A1 spare_c65_high A2 spare_c65_high B spare_c65_high}}
  {spare_c65_buf4 BUFx4_ASAP7_75t_R 18576 209520 N {A spare_c65_high}}
  {spare_c65_inv4 INVx4_ASAP7_75t_R 20304 208440 N {A spare_c65_high}}
  {spare_c65_nand2 NAND2x1_ASAP7_75t_R 18090 209250 FS {A spare_c65_high B spare_c65_high}}
  {spare_c65_nor2 NOR2x1_ASAP7_75t_R 19710 210870 FS {A spare_c65_low B spare_c65_low}}
  {spare_c65_and2 AND2x2_ASAP7_75t_R 18954 208170 FS {A spare_c65_high B spare_c65_high}}
  {spare_c65_or2 OR2x2_ASAP7_75t_R 19710 207360 N {A spare_c65_low B spare_c65_low}}
  {spare_c65_buf2 BUFx2_ASAP7_75t_R 19602 207900 N {A spare_c65_high}}
  {spare_c65_inv1 INVx1_ASAP7_75t_R 18414 209520 N {A spare_c65_high}}
  {spare_c65_tiehi TIEHIx1_ASAP7_75t_R 20304 207900 N {H spare_c65_high}}
  {spare_c65_tielo TIELOx1_ASAP7_75t_R 20034 210870 FS {L spare_c65_low}}
}
