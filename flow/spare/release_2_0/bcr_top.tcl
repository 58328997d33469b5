# Spare cells of bcr_top
# Written by scripts/spare_plan.py from the start layout of bcr_top; make spare-plan writes it again

# cluster, target x y, threshold flavour, kind, moved from the target (um)
set spare_clusters {
  {c00 98.720 183.951 SL {tight quadrant} 1.76}
  {c01 172.679 184.356 SL {tight quadrant} 2.81}
  {c02 49.292 189.881 SL {tight aligner} 5.38}
  {c03 1.080 1.080 R {lattice} 1.89}
  {c04 30.151 1.080 R {lattice} 0.69}
  {c05 59.222 1.080 R {lattice} 0.64}
  {c06 88.293 1.080 R {lattice} 0.57}
  {c07 117.364 1.080 R {lattice} 0.63}
  {c08 146.435 1.080 R {lattice} 0.66}
  {c09 175.506 1.080 R {lattice} 1.07}
  {c10 204.577 1.080 R {lattice} 0.69}
  {c11 233.648 1.080 R {lattice} 0.65}
  {c12 15.616 16.038 R {lattice} 5.53}
  {c13 44.687 16.038 R {lattice} 19.52}
  {c14 73.758 16.038 R {lattice} 5.35}
  {c15 102.829 16.038 R {lattice} 19.69}
  {c16 131.900 16.038 R {lattice} 5.17}
  {c17 160.971 16.038 R {lattice} 19.88}
  {c18 190.042 16.038 R {lattice} 4.98}
  {c19 219.113 16.038 R {lattice} 20.05}
  {c20 131.900 105.786 R {lattice} 5.16}
  {c21 117.364 120.744 R {lattice} 5.26}
  {c22 59.222 150.660 R {lattice} 5.15}
  {c23 117.364 150.660 R {lattice} 5.31}
  {c24 15.616 165.618 R {lattice} 5.58}
  {c25 73.758 165.618 R {lattice} 9.13}
  {c26 131.900 165.618 R {lattice} 5.22}
  {c27 1.080 180.576 R {lattice} 1.03}
  {c28 30.151 180.576 R {lattice} 3.61}
  {c29 59.222 180.576 R {lattice} 4.63}
  {c30 88.293 180.576 R {lattice} 6.41}
  {c31 117.364 180.576 R {lattice} 5.92}
  {c32 146.435 180.576 R {lattice} 6.26}
  {c33 175.506 180.576 R {lattice} 5.45}
  {c34 204.577 180.576 R {lattice} 8.07}
  {c35 233.648 180.576 R {lattice} 3.55}
  {c36 15.616 195.534 R {lattice} 0.06}
  {c37 44.687 195.534 R {lattice} 6.26}
  {c38 73.758 195.534 R {lattice} 0.64}
  {c39 102.829 195.534 R {lattice} 4.68}
  {c40 131.900 195.534 R {lattice} 0.95}
  {c41 160.971 195.534 R {lattice} 3.56}
  {c42 190.042 195.534 R {lattice} 0.10}
  {c43 219.113 195.534 R {lattice} 4.13}
  {c44 248.184 195.534 R {lattice} 1.02}
  {c45 1.080 210.492 R {lattice} 2.01}
  {c46 30.151 210.492 R {lattice} 5.42}
  {c47 59.222 210.492 R {lattice} 1.86}
  {c48 88.293 210.492 R {lattice} 3.34}
  {c49 117.364 210.492 R {lattice} 1.90}
  {c50 146.435 210.492 L {lattice} 2.80}
  {c51 175.506 210.492 R {lattice} 0.07}
  {c52 204.577 210.492 R {lattice} 2.97}
  {c53 233.648 210.492 R {lattice} 0.10}
  {c54 15.616 225.450 R {lattice} 0.80}
  {c55 44.687 225.450 R {lattice} 1.18}
  {c56 73.758 225.450 L {lattice} 1.53}
  {c57 102.829 225.450 R {lattice} 1.51}
  {c58 131.900 225.450 R {lattice} 1.32}
  {c59 160.971 225.450 R {lattice} 0.66}
  {c60 190.042 225.450 R {lattice} 0.70}
  {c61 219.113 225.450 R {lattice} 0.68}
  {c62 248.184 225.450 R {lattice} 1.86}
  {c63 113.481 198.855 R {reach} 1.29}
  {c64 18.549 210.195 R {reach} 0.93}
}

# name, master, origin x y (database units), orientation, tie net of each input
set spare_cells {
  {spare_c00_dff0 SDFHx1_ASAP7_75t_SL 98064 185490 FS {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_dff1 SDFHx1_ASAP7_75t_SL 98388 186570 FS {CLK spare_c00_low D spare_c00_low SE spare_c00_low SI spare_c00_low}}
  {spare_c00_icg ICGx1_ASAP7_75t_SL 98388 186030 FS {CLK spare_c00_low ENA spare_c00_low SE spare_c00_low}}
  {spare_c00_xor2 XOR2x1_ASAP7_75t_SL 98496 184680 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_xnor2 XNOR2x1_ASAP7_75t_SL 97416 185490 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_ao22 AO22x1_ASAP7_75t_SL 97956 184950 FS {A1 spare_c00_low A2 spare_c00_low B1 spare_c00_low B2 spare_c00_low}}
  {spare_c00_aoi21 AOI21x1_ASAP7_75t_SL 97686 186030 FS {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_oai21 OAI21x1_ASAP7_75t_SL 98496 186840 N {A1 spare_c00_high A2 spare_c00_high B spare_c00_high}}
  {spare_c00_buf4 BUFx4_ASAP7_75t_SL 99900 185490 FS {A spare_c00_high}}
  {spare_c00_inv4 INVx4_ASAP7_75t_SL 99144 184680 N {A spare_c00_high}}
  {spare_c00_nand2 NAND2x1_ASAP7_75t_SL 97632 184950 FS {A spare_c00_high B spare_c00_high}}
  {spare_c00_nor2 NOR2x1_ASAP7_75t_SL 97200 185760 N {A spare_c00_low B spare_c00_low}}
  {spare_c00_and2 AND2x2_ASAP7_75t_SL 98550 187110 FS {A spare_c00_high B spare_c00_high}}
  {spare_c00_or2 OR2x2_ASAP7_75t_SL 98496 183870 FS {A spare_c00_low B spare_c00_low}}
  {spare_c00_buf2 BUFx2_ASAP7_75t_SL 97686 184680 N {A spare_c00_high}}
  {spare_c00_inv1 INVx1_ASAP7_75t_SL 99414 185490 FS {A spare_c00_high}}
  {spare_c00_tiehi TIEHIx1_ASAP7_75t_SL 99630 185760 N {H spare_c00_high}}
  {spare_c00_tielo TIELOx1_ASAP7_75t_SL 99360 186030 FS {L spare_c00_low}}
  {spare_c01_dff0 SDFHx1_ASAP7_75t_SL 171072 186030 FS {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_dff1 SDFHx1_ASAP7_75t_SL 172962 186030 FS {CLK spare_c01_low D spare_c01_low SE spare_c01_low SI spare_c01_low}}
  {spare_c01_icg ICGx1_ASAP7_75t_SL 171666 185760 N {CLK spare_c01_low ENA spare_c01_low SE spare_c01_low}}
  {spare_c01_xor2 XOR2x1_ASAP7_75t_SL 171450 186570 FS {A spare_c01_low B spare_c01_low}}
  {spare_c01_xnor2 XNOR2x1_ASAP7_75t_SL 170586 186300 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_ao22 AO22x1_ASAP7_75t_SL 171504 186300 N {A1 spare_c01_low A2 spare_c01_low B1 spare_c01_low B2 spare_c01_low}}
  {spare_c01_aoi21 AOI21x1_ASAP7_75t_SL 171828 185220 N {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_oai21 OAI21x1_ASAP7_75t_SL 172314 185490 FS {A1 spare_c01_high A2 spare_c01_high B spare_c01_high}}
  {spare_c01_buf4 BUFx4_ASAP7_75t_SL 171828 184950 FS {A spare_c01_high}}
  {spare_c01_inv4 INVx4_ASAP7_75t_SL 171612 187380 N {A spare_c01_high}}
  {spare_c01_nand2 NAND2x1_ASAP7_75t_SL 172260 185220 N {A spare_c01_high B spare_c01_high}}
  {spare_c01_nor2 NOR2x1_ASAP7_75t_SL 170262 186300 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_and2 AND2x2_ASAP7_75t_SL 171612 187650 FS {A spare_c01_high B spare_c01_high}}
  {spare_c01_or2 OR2x2_ASAP7_75t_SL 171288 187380 N {A spare_c01_low B spare_c01_low}}
  {spare_c01_buf2 BUFx2_ASAP7_75t_SL 171720 185490 FS {A spare_c01_high}}
  {spare_c01_inv1 INVx1_ASAP7_75t_SL 171288 186570 FS {A spare_c01_high}}
  {spare_c01_tiehi TIEHIx1_ASAP7_75t_SL 171558 186840 N {H spare_c01_high}}
  {spare_c01_tielo TIELOx1_ASAP7_75t_SL 172368 186570 FS {L spare_c01_low}}
  {spare_c02_dff0 SDFHx1_ASAP7_75t_SL 53622 189540 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_dff1 SDFHx1_ASAP7_75t_SL 53622 189000 N {CLK spare_c02_low D spare_c02_low SE spare_c02_low SI spare_c02_low}}
  {spare_c02_icg ICGx1_ASAP7_75t_SL 53784 189810 FS {CLK spare_c02_low ENA spare_c02_low SE spare_c02_low}}
  {spare_c02_xor2 XOR2x1_ASAP7_75t_SL 53946 190080 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_xnor2 XNOR2x1_ASAP7_75t_SL 53946 188730 FS {A spare_c02_low B spare_c02_low}}
  {spare_c02_ao22 AO22x1_ASAP7_75t_SL 54972 189540 N {A1 spare_c02_low A2 spare_c02_low B1 spare_c02_low B2 spare_c02_low}}
  {spare_c02_aoi21 AOI21x1_ASAP7_75t_SL 54594 188730 FS {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_oai21 OAI21x1_ASAP7_75t_SL 55458 189540 N {A1 spare_c02_high A2 spare_c02_high B spare_c02_high}}
  {spare_c02_buf4 BUFx4_ASAP7_75t_SL 55242 189270 FS {A spare_c02_high}}
  {spare_c02_inv4 INVx4_ASAP7_75t_SL 54054 190350 FS {A spare_c02_high}}
  {spare_c02_nand2 NAND2x1_ASAP7_75t_SL 53622 190080 N {A spare_c02_high B spare_c02_high}}
  {spare_c02_nor2 NOR2x1_ASAP7_75t_SL 54594 190080 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_and2 AND2x2_ASAP7_75t_SL 53622 188730 FS {A spare_c02_high B spare_c02_high}}
  {spare_c02_or2 OR2x2_ASAP7_75t_SL 53838 190620 N {A spare_c02_low B spare_c02_low}}
  {spare_c02_buf2 BUFx2_ASAP7_75t_SL 54540 188460 N {A spare_c02_high}}
  {spare_c02_inv1 INVx1_ASAP7_75t_SL 53676 189270 FS {A spare_c02_high}}
  {spare_c02_tiehi TIEHIx1_ASAP7_75t_SL 54756 189810 FS {H spare_c02_high}}
  {spare_c02_tielo TIELOx1_ASAP7_75t_SL 53622 189810 FS {L spare_c02_low}}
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
  {spare_c04_tiehi TIEHIx1_ASAP7_75t_R 30132 2430 FS {H spare_c04_high}}
  {spare_c04_tielo TIELOx1_ASAP7_75t_R 28674 1080 N {L spare_c04_low}}
  {spare_c05_dff0 SDFHx1_ASAP7_75t_R 58536 1080 N {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_dff1 SDFHx1_ASAP7_75t_R 58536 1350 FS {CLK spare_c05_low D spare_c05_low SE spare_c05_low SI spare_c05_low}}
  {spare_c05_icg ICGx1_ASAP7_75t_R 58752 1890 FS {CLK spare_c05_low ENA spare_c05_low SE spare_c05_low}}
  {spare_c05_xor2 XOR2x1_ASAP7_75t_R 58860 1620 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_xnor2 XNOR2x1_ASAP7_75t_R 57888 1080 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_ao22 AO22x1_ASAP7_75t_R 58050 1350 FS {A1 spare_c05_low A2 spare_c05_low B1 spare_c05_low B2 spare_c05_low}}
  {spare_c05_aoi21 AOI21x1_ASAP7_75t_R 59886 1350 FS {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_oai21 OAI21x1_ASAP7_75t_R 60156 1080 N {A1 spare_c05_high A2 spare_c05_high B spare_c05_high}}
  {spare_c05_buf4 BUFx4_ASAP7_75t_R 59022 2430 FS {A spare_c05_high}}
  {spare_c05_inv4 INVx4_ASAP7_75t_R 59886 1620 N {A spare_c05_high}}
  {spare_c05_nand2 NAND2x1_ASAP7_75t_R 59346 2160 N {A spare_c05_high B spare_c05_high}}
  {spare_c05_nor2 NOR2x1_ASAP7_75t_R 58752 2160 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_and2 AND2x2_ASAP7_75t_R 58428 1890 FS {A spare_c05_high B spare_c05_high}}
  {spare_c05_or2 OR2x2_ASAP7_75t_R 57564 1080 N {A spare_c05_low B spare_c05_low}}
  {spare_c05_buf2 BUFx2_ASAP7_75t_R 59724 1890 FS {A spare_c05_high}}
  {spare_c05_inv1 INVx1_ASAP7_75t_R 60318 1350 FS {A spare_c05_high}}
  {spare_c05_tiehi TIEHIx1_ASAP7_75t_R 60588 1080 N {H spare_c05_high}}
  {spare_c05_tielo TIELOx1_ASAP7_75t_R 57888 1350 FS {L spare_c05_low}}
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
  {spare_c07_dff0 SDFHx1_ASAP7_75t_R 116694 1080 N {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_dff1 SDFHx1_ASAP7_75t_R 116694 1350 FS {CLK spare_c07_low D spare_c07_low SE spare_c07_low SI spare_c07_low}}
  {spare_c07_icg ICGx1_ASAP7_75t_R 116856 1620 N {CLK spare_c07_low ENA spare_c07_low SE spare_c07_low}}
  {spare_c07_xor2 XOR2x1_ASAP7_75t_R 116046 1080 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_xnor2 XNOR2x1_ASAP7_75t_R 117072 2160 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_ao22 AO22x1_ASAP7_75t_R 116208 1350 FS {A1 spare_c07_low A2 spare_c07_low B1 spare_c07_low B2 spare_c07_low}}
  {spare_c07_aoi21 AOI21x1_ASAP7_75t_R 118044 1350 FS {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_oai21 OAI21x1_ASAP7_75t_R 116424 1620 N {A1 spare_c07_high A2 spare_c07_high B spare_c07_high}}
  {spare_c07_buf4 BUFx4_ASAP7_75t_R 117072 1890 FS {A spare_c07_high}}
  {spare_c07_inv4 INVx4_ASAP7_75t_R 118476 1080 N {A spare_c07_high}}
  {spare_c07_nand2 NAND2x1_ASAP7_75t_R 117720 1890 FS {A spare_c07_high B spare_c07_high}}
  {spare_c07_nor2 NOR2x1_ASAP7_75t_R 117180 2430 FS {A spare_c07_low B spare_c07_low}}
  {spare_c07_and2 AND2x2_ASAP7_75t_R 115722 1080 N {A spare_c07_high B spare_c07_high}}
  {spare_c07_or2 OR2x2_ASAP7_75t_R 118152 1620 N {A spare_c07_low B spare_c07_low}}
  {spare_c07_buf2 BUFx2_ASAP7_75t_R 116532 1890 FS {A spare_c07_high}}
  {spare_c07_inv1 INVx1_ASAP7_75t_R 118044 1080 N {A spare_c07_high}}
  {spare_c07_tiehi TIEHIx1_ASAP7_75t_R 116910 2160 N {H spare_c07_high}}
  {spare_c07_tielo TIELOx1_ASAP7_75t_R 118476 1350 FS {L spare_c07_low}}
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
  {spare_c08_buf2 BUFx2_ASAP7_75t_R 145962 2160 N {A spare_c08_high}}
  {spare_c08_inv1 INVx1_ASAP7_75t_R 147744 1080 N {A spare_c08_high}}
  {spare_c08_tiehi TIEHIx1_ASAP7_75t_R 146664 2160 N {H spare_c08_high}}
  {spare_c08_tielo TIELOx1_ASAP7_75t_R 145206 1350 FS {L spare_c08_low}}
  {spare_c09_dff0 SDFHx1_ASAP7_75t_R 174366 1080 N {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_dff1 SDFHx1_ASAP7_75t_R 174366 1620 N {CLK spare_c09_low D spare_c09_low SE spare_c09_low SI spare_c09_low}}
  {spare_c09_icg ICGx1_ASAP7_75t_R 174582 1890 FS {CLK spare_c09_low ENA spare_c09_low SE spare_c09_low}}
  {spare_c09_xor2 XOR2x1_ASAP7_75t_R 173718 1080 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_xnor2 XNOR2x1_ASAP7_75t_R 174744 2160 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_ao22 AO22x1_ASAP7_75t_R 173880 1350 FS {A1 spare_c09_low A2 spare_c09_low B1 spare_c09_low B2 spare_c09_low}}
  {spare_c09_aoi21 AOI21x1_ASAP7_75t_R 174852 2430 FS {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_oai21 OAI21x1_ASAP7_75t_R 175932 1350 FS {A1 spare_c09_high A2 spare_c09_high B spare_c09_high}}
  {spare_c09_buf4 BUFx4_ASAP7_75t_R 175824 1080 N {A spare_c09_high}}
  {spare_c09_inv4 INVx4_ASAP7_75t_R 174042 1620 N {A spare_c09_high}}
  {spare_c09_nand2 NAND2x1_ASAP7_75t_R 175554 1890 FS {A spare_c09_high B spare_c09_high}}
  {spare_c09_nor2 NOR2x1_ASAP7_75t_R 175824 1620 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_and2 AND2x2_ASAP7_75t_R 173394 1080 N {A spare_c09_high B spare_c09_high}}
  {spare_c09_or2 OR2x2_ASAP7_75t_R 174420 2160 N {A spare_c09_low B spare_c09_low}}
  {spare_c09_buf2 BUFx2_ASAP7_75t_R 175392 1350 FS {A spare_c09_high}}
  {spare_c09_inv1 INVx1_ASAP7_75t_R 174420 1890 FS {A spare_c09_high}}
  {spare_c09_tiehi TIEHIx1_ASAP7_75t_R 176472 1080 N {H spare_c09_high}}
  {spare_c09_tielo TIELOx1_ASAP7_75t_R 175392 2160 N {L spare_c09_low}}
  {spare_c10_dff0 SDFHx1_ASAP7_75t_R 203904 1080 N {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_dff1 SDFHx1_ASAP7_75t_R 203904 1350 FS {CLK spare_c10_low D spare_c10_low SE spare_c10_low SI spare_c10_low}}
  {spare_c10_icg ICGx1_ASAP7_75t_R 204120 1620 N {CLK spare_c10_low ENA spare_c10_low SE spare_c10_low}}
  {spare_c10_xor2 XOR2x1_ASAP7_75t_R 204228 1890 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_xnor2 XNOR2x1_ASAP7_75t_R 203256 1080 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_ao22 AO22x1_ASAP7_75t_R 205254 1080 N {A1 spare_c10_low A2 spare_c10_low B1 spare_c10_low B2 spare_c10_low}}
  {spare_c10_aoi21 AOI21x1_ASAP7_75t_R 204336 2160 N {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_oai21 OAI21x1_ASAP7_75t_R 203472 1350 FS {A1 spare_c10_high A2 spare_c10_high B spare_c10_high}}
  {spare_c10_buf4 BUFx4_ASAP7_75t_R 205254 1350 FS {A spare_c10_high}}
  {spare_c10_inv4 INVx4_ASAP7_75t_R 203796 1620 N {A spare_c10_high}}
  {spare_c10_nand2 NAND2x1_ASAP7_75t_R 205092 1620 N {A spare_c10_high B spare_c10_high}}
  {spare_c10_nor2 NOR2x1_ASAP7_75t_R 204876 1890 FS {A spare_c10_low B spare_c10_low}}
  {spare_c10_and2 AND2x2_ASAP7_75t_R 203904 1890 FS {A spare_c10_high B spare_c10_high}}
  {spare_c10_or2 OR2x2_ASAP7_75t_R 205740 1080 N {A spare_c10_low B spare_c10_low}}
  {spare_c10_buf2 BUFx2_ASAP7_75t_R 204768 2160 N {A spare_c10_high}}
  {spare_c10_inv1 INVx1_ASAP7_75t_R 204498 2430 FS {A spare_c10_high}}
  {spare_c10_tiehi TIEHIx1_ASAP7_75t_R 205632 1350 FS {H spare_c10_high}}
  {spare_c10_tielo TIELOx1_ASAP7_75t_R 203094 1080 N {L spare_c10_low}}
  {spare_c11_dff0 SDFHx1_ASAP7_75t_R 232956 1080 N {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_dff1 SDFHx1_ASAP7_75t_R 232956 1350 FS {CLK spare_c11_low D spare_c11_low SE spare_c11_low SI spare_c11_low}}
  {spare_c11_icg ICGx1_ASAP7_75t_R 233172 1620 N {CLK spare_c11_low ENA spare_c11_low SE spare_c11_low}}
  {spare_c11_xor2 XOR2x1_ASAP7_75t_R 233280 1890 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_xnor2 XNOR2x1_ASAP7_75t_R 232308 1080 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_ao22 AO22x1_ASAP7_75t_R 234306 1080 N {A1 spare_c11_low A2 spare_c11_low B1 spare_c11_low B2 spare_c11_low}}
  {spare_c11_aoi21 AOI21x1_ASAP7_75t_R 232524 1350 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_oai21 OAI21x1_ASAP7_75t_R 234306 1350 FS {A1 spare_c11_high A2 spare_c11_high B spare_c11_high}}
  {spare_c11_buf4 BUFx4_ASAP7_75t_R 232794 1620 N {A spare_c11_high}}
  {spare_c11_inv4 INVx4_ASAP7_75t_R 234144 1620 N {A spare_c11_high}}
  {spare_c11_nand2 NAND2x1_ASAP7_75t_R 234792 1080 N {A spare_c11_high B spare_c11_high}}
  {spare_c11_nor2 NOR2x1_ASAP7_75t_R 233712 2160 N {A spare_c11_low B spare_c11_low}}
  {spare_c11_and2 AND2x2_ASAP7_75t_R 232956 1890 FS {A spare_c11_high B spare_c11_high}}
  {spare_c11_or2 OR2x2_ASAP7_75t_R 233496 2430 FS {A spare_c11_low B spare_c11_low}}
  {spare_c11_buf2 BUFx2_ASAP7_75t_R 232038 1080 N {A spare_c11_high}}
  {spare_c11_inv1 INVx1_ASAP7_75t_R 232362 1350 FS {A spare_c11_high}}
  {spare_c11_tiehi TIEHIx1_ASAP7_75t_R 234738 1350 FS {H spare_c11_high}}
  {spare_c11_tielo TIELOx1_ASAP7_75t_R 232632 1620 N {L spare_c11_low}}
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
  {spare_c20_dff0 SDFHx1_ASAP7_75t_R 126198 105570 FS {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_dff1 SDFHx1_ASAP7_75t_R 126198 105300 N {CLK spare_c20_low D spare_c20_low SE spare_c20_low SI spare_c20_low}}
  {spare_c20_icg ICGx1_ASAP7_75t_R 126360 105840 N {CLK spare_c20_low ENA spare_c20_low SE spare_c20_low}}
  {spare_c20_xor2 XOR2x1_ASAP7_75t_R 126576 105030 FS {A spare_c20_low B spare_c20_low}}
  {spare_c20_xnor2 XNOR2x1_ASAP7_75t_R 126576 106110 FS {A spare_c20_low B spare_c20_low}}
  {spare_c20_ao22 AO22x1_ASAP7_75t_R 126630 104760 N {A1 spare_c20_low A2 spare_c20_low B1 spare_c20_low B2 spare_c20_low}}
  {spare_c20_aoi21 AOI21x1_ASAP7_75t_R 126684 106380 N {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_oai21 OAI21x1_ASAP7_75t_R 125766 105570 FS {A1 spare_c20_high A2 spare_c20_high B spare_c20_high}}
  {spare_c20_buf4 BUFx4_ASAP7_75t_R 125982 105840 N {A spare_c20_high}}
  {spare_c20_inv4 INVx4_ASAP7_75t_R 126252 105030 FS {A spare_c20_high}}
  {spare_c20_nand2 NAND2x1_ASAP7_75t_R 126252 106110 FS {A spare_c20_high B spare_c20_high}}
  {spare_c20_nor2 NOR2x1_ASAP7_75t_R 127224 105030 FS {A spare_c20_low B spare_c20_low}}
  {spare_c20_and2 AND2x2_ASAP7_75t_R 127224 106110 FS {A spare_c20_high B spare_c20_high}}
  {spare_c20_or2 OR2x2_ASAP7_75t_R 125874 105300 N {A spare_c20_low B spare_c20_low}}
  {spare_c20_buf2 BUFx2_ASAP7_75t_R 126738 104490 FS {A spare_c20_high}}
  {spare_c20_inv1 INVx1_ASAP7_75t_R 127332 105840 N {A spare_c20_high}}
  {spare_c20_tiehi TIEHIx1_ASAP7_75t_R 126522 106380 N {H spare_c20_high}}
  {spare_c20_tielo TIELOx1_ASAP7_75t_R 126792 106650 FS {L spare_c20_low}}
  {spare_c21_dff0 SDFHx1_ASAP7_75t_R 121716 120690 FS {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_dff1 SDFHx1_ASAP7_75t_R 121716 120420 N {CLK spare_c21_low D spare_c21_low SE spare_c21_low SI spare_c21_low}}
  {spare_c21_icg ICGx1_ASAP7_75t_R 121878 120960 N {CLK spare_c21_low ENA spare_c21_low SE spare_c21_low}}
  {spare_c21_xor2 XOR2x1_ASAP7_75t_R 122094 120150 FS {A spare_c21_low B spare_c21_low}}
  {spare_c21_xnor2 XNOR2x1_ASAP7_75t_R 122094 121230 FS {A spare_c21_low B spare_c21_low}}
  {spare_c21_ao22 AO22x1_ASAP7_75t_R 122148 119880 N {A1 spare_c21_low A2 spare_c21_low B1 spare_c21_low B2 spare_c21_low}}
  {spare_c21_aoi21 AOI21x1_ASAP7_75t_R 122202 121500 N {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_oai21 OAI21x1_ASAP7_75t_R 123066 120690 FS {A1 spare_c21_high A2 spare_c21_high B spare_c21_high}}
  {spare_c21_buf4 BUFx4_ASAP7_75t_R 122850 120960 N {A spare_c21_high}}
  {spare_c21_inv4 INVx4_ASAP7_75t_R 121770 120150 FS {A spare_c21_high}}
  {spare_c21_nand2 NAND2x1_ASAP7_75t_R 121770 121230 FS {A spare_c21_high B spare_c21_high}}
  {spare_c21_nor2 NOR2x1_ASAP7_75t_R 122742 120150 FS {A spare_c21_low B spare_c21_low}}
  {spare_c21_and2 AND2x2_ASAP7_75t_R 122742 121230 FS {A spare_c21_high B spare_c21_high}}
  {spare_c21_or2 OR2x2_ASAP7_75t_R 123066 120420 N {A spare_c21_low B spare_c21_low}}
  {spare_c21_buf2 BUFx2_ASAP7_75t_R 122256 119610 FS {A spare_c21_high}}
  {spare_c21_inv1 INVx1_ASAP7_75t_R 121716 120960 N {A spare_c21_high}}
  {spare_c21_tiehi TIEHIx1_ASAP7_75t_R 122040 121500 N {H spare_c21_high}}
  {spare_c21_tielo TIELOx1_ASAP7_75t_R 122310 121770 FS {L spare_c21_low}}
  {spare_c22_dff0 SDFHx1_ASAP7_75t_R 63396 150660 N {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_dff1 SDFHx1_ASAP7_75t_R 63396 150390 FS {CLK spare_c22_low D spare_c22_low SE spare_c22_low SI spare_c22_low}}
  {spare_c22_icg ICGx1_ASAP7_75t_R 63612 150930 FS {CLK spare_c22_low ENA spare_c22_low SE spare_c22_low}}
  {spare_c22_xor2 XOR2x1_ASAP7_75t_R 63774 150120 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_xnor2 XNOR2x1_ASAP7_75t_R 63774 151200 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_ao22 AO22x1_ASAP7_75t_R 63828 149850 FS {A1 spare_c22_low A2 spare_c22_low B1 spare_c22_low B2 spare_c22_low}}
  {spare_c22_aoi21 AOI21x1_ASAP7_75t_R 63882 151470 FS {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_oai21 OAI21x1_ASAP7_75t_R 64746 150660 N {A1 spare_c22_high A2 spare_c22_high B spare_c22_high}}
  {spare_c22_buf4 BUFx4_ASAP7_75t_R 64584 150930 FS {A spare_c22_high}}
  {spare_c22_inv4 INVx4_ASAP7_75t_R 63450 150120 N {A spare_c22_high}}
  {spare_c22_nand2 NAND2x1_ASAP7_75t_R 63450 151200 N {A spare_c22_high B spare_c22_high}}
  {spare_c22_nor2 NOR2x1_ASAP7_75t_R 64422 150120 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_and2 AND2x2_ASAP7_75t_R 64422 151200 N {A spare_c22_high B spare_c22_high}}
  {spare_c22_or2 OR2x2_ASAP7_75t_R 63936 149580 N {A spare_c22_low B spare_c22_low}}
  {spare_c22_buf2 BUFx2_ASAP7_75t_R 64746 150390 FS {A spare_c22_high}}
  {spare_c22_inv1 INVx1_ASAP7_75t_R 63450 150930 FS {A spare_c22_high}}
  {spare_c22_tiehi TIEHIx1_ASAP7_75t_R 63720 151470 FS {H spare_c22_high}}
  {spare_c22_tielo TIELOx1_ASAP7_75t_R 63990 151740 N {L spare_c22_low}}
  {spare_c23_dff0 SDFHx1_ASAP7_75t_R 121716 150660 N {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_dff1 SDFHx1_ASAP7_75t_R 121716 150390 FS {CLK spare_c23_low D spare_c23_low SE spare_c23_low SI spare_c23_low}}
  {spare_c23_icg ICGx1_ASAP7_75t_R 121878 150930 FS {CLK spare_c23_low ENA spare_c23_low SE spare_c23_low}}
  {spare_c23_xor2 XOR2x1_ASAP7_75t_R 122094 150120 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_xnor2 XNOR2x1_ASAP7_75t_R 122094 151200 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_ao22 AO22x1_ASAP7_75t_R 122148 149850 FS {A1 spare_c23_low A2 spare_c23_low B1 spare_c23_low B2 spare_c23_low}}
  {spare_c23_aoi21 AOI21x1_ASAP7_75t_R 122202 151470 FS {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_oai21 OAI21x1_ASAP7_75t_R 123066 150660 N {A1 spare_c23_high A2 spare_c23_high B spare_c23_high}}
  {spare_c23_buf4 BUFx4_ASAP7_75t_R 122850 150930 FS {A spare_c23_high}}
  {spare_c23_inv4 INVx4_ASAP7_75t_R 121770 150120 N {A spare_c23_high}}
  {spare_c23_nand2 NAND2x1_ASAP7_75t_R 121770 151200 N {A spare_c23_high B spare_c23_high}}
  {spare_c23_nor2 NOR2x1_ASAP7_75t_R 122742 150120 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_and2 AND2x2_ASAP7_75t_R 122742 151200 N {A spare_c23_high B spare_c23_high}}
  {spare_c23_or2 OR2x2_ASAP7_75t_R 122202 149580 N {A spare_c23_low B spare_c23_low}}
  {spare_c23_buf2 BUFx2_ASAP7_75t_R 123066 150390 FS {A spare_c23_high}}
  {spare_c23_inv1 INVx1_ASAP7_75t_R 121716 150930 FS {A spare_c23_high}}
  {spare_c23_tiehi TIEHIx1_ASAP7_75t_R 122040 151470 FS {H spare_c23_high}}
  {spare_c23_tielo TIELOx1_ASAP7_75t_R 122310 151740 N {L spare_c23_low}}
  {spare_c24_dff0 SDFHx1_ASAP7_75t_R 9558 165510 FS {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_dff1 SDFHx1_ASAP7_75t_R 9558 165240 N {CLK spare_c24_low D spare_c24_low SE spare_c24_low SI spare_c24_low}}
  {spare_c24_icg ICGx1_ASAP7_75t_R 9720 165780 N {CLK spare_c24_low ENA spare_c24_low SE spare_c24_low}}
  {spare_c24_xor2 XOR2x1_ASAP7_75t_R 9936 164970 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_xnor2 XNOR2x1_ASAP7_75t_R 9936 166050 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_ao22 AO22x1_ASAP7_75t_R 9990 164700 N {A1 spare_c24_low A2 spare_c24_low B1 spare_c24_low B2 spare_c24_low}}
  {spare_c24_aoi21 AOI21x1_ASAP7_75t_R 10044 166320 N {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_oai21 OAI21x1_ASAP7_75t_R 9126 165510 FS {A1 spare_c24_high A2 spare_c24_high B spare_c24_high}}
  {spare_c24_buf4 BUFx4_ASAP7_75t_R 9342 165780 N {A spare_c24_high}}
  {spare_c24_inv4 INVx4_ASAP7_75t_R 9612 164970 FS {A spare_c24_high}}
  {spare_c24_nand2 NAND2x1_ASAP7_75t_R 9612 166050 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_nor2 NOR2x1_ASAP7_75t_R 10584 164970 FS {A spare_c24_low B spare_c24_low}}
  {spare_c24_and2 AND2x2_ASAP7_75t_R 10584 166050 FS {A spare_c24_high B spare_c24_high}}
  {spare_c24_or2 OR2x2_ASAP7_75t_R 9234 165240 N {A spare_c24_low B spare_c24_low}}
  {spare_c24_buf2 BUFx2_ASAP7_75t_R 10098 164430 FS {A spare_c24_high}}
  {spare_c24_inv1 INVx1_ASAP7_75t_R 10692 165780 N {A spare_c24_high}}
  {spare_c24_tiehi TIEHIx1_ASAP7_75t_R 9882 166320 N {H spare_c24_high}}
  {spare_c24_tielo TIELOx1_ASAP7_75t_R 10152 166590 FS {L spare_c24_low}}
  {spare_c25_dff0 SDFHx1_ASAP7_75t_R 66636 163080 N {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_dff1 SDFHx1_ASAP7_75t_R 66096 163350 FS {CLK spare_c25_low D spare_c25_low SE spare_c25_low SI spare_c25_low}}
  {spare_c25_icg ICGx1_ASAP7_75t_R 66798 161730 FS {CLK spare_c25_low ENA spare_c25_low SE spare_c25_low}}
  {spare_c25_xor2 XOR2x1_ASAP7_75t_R 66906 163620 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_xnor2 XNOR2x1_ASAP7_75t_R 65988 162540 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_ao22 AO22x1_ASAP7_75t_R 67068 161460 N {A1 spare_c25_low A2 spare_c25_low B1 spare_c25_low B2 spare_c25_low}}
  {spare_c25_aoi21 AOI21x1_ASAP7_75t_R 66744 164430 FS {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_oai21 OAI21x1_ASAP7_75t_R 68634 162810 FS {A1 spare_c25_high A2 spare_c25_high B spare_c25_high}}
  {spare_c25_buf4 BUFx4_ASAP7_75t_R 66258 163080 N {A spare_c25_high}}
  {spare_c25_inv4 INVx4_ASAP7_75t_R 66906 162270 FS {A spare_c25_high}}
  {spare_c25_nand2 NAND2x1_ASAP7_75t_R 65718 163080 N {A spare_c25_high B spare_c25_high}}
  {spare_c25_nor2 NOR2x1_ASAP7_75t_R 68580 163080 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_and2 AND2x2_ASAP7_75t_R 65880 163620 N {A spare_c25_high B spare_c25_high}}
  {spare_c25_or2 OR2x2_ASAP7_75t_R 68418 163620 N {A spare_c25_low B spare_c25_low}}
  {spare_c25_buf2 BUFx2_ASAP7_75t_R 67932 162000 N {A spare_c25_high}}
  {spare_c25_inv1 INVx1_ASAP7_75t_R 67338 163890 FS {A spare_c25_high}}
  {spare_c25_tiehi TIEHIx1_ASAP7_75t_R 67770 161730 FS {H spare_c25_high}}
  {spare_c25_tielo TIELOx1_ASAP7_75t_R 66906 161460 N {L spare_c25_low}}
  {spare_c26_dff0 SDFHx1_ASAP7_75t_R 126198 165510 FS {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_dff1 SDFHx1_ASAP7_75t_R 126198 165240 N {CLK spare_c26_low D spare_c26_low SE spare_c26_low SI spare_c26_low}}
  {spare_c26_icg ICGx1_ASAP7_75t_R 126360 165780 N {CLK spare_c26_low ENA spare_c26_low SE spare_c26_low}}
  {spare_c26_xor2 XOR2x1_ASAP7_75t_R 126576 164970 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_xnor2 XNOR2x1_ASAP7_75t_R 126576 166050 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_ao22 AO22x1_ASAP7_75t_R 126630 164700 N {A1 spare_c26_low A2 spare_c26_low B1 spare_c26_low B2 spare_c26_low}}
  {spare_c26_aoi21 AOI21x1_ASAP7_75t_R 126684 166320 N {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_oai21 OAI21x1_ASAP7_75t_R 125766 165510 FS {A1 spare_c26_high A2 spare_c26_high B spare_c26_high}}
  {spare_c26_buf4 BUFx4_ASAP7_75t_R 125982 165780 N {A spare_c26_high}}
  {spare_c26_inv4 INVx4_ASAP7_75t_R 126252 164970 FS {A spare_c26_high}}
  {spare_c26_nand2 NAND2x1_ASAP7_75t_R 126252 166050 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_nor2 NOR2x1_ASAP7_75t_R 127224 164970 FS {A spare_c26_low B spare_c26_low}}
  {spare_c26_and2 AND2x2_ASAP7_75t_R 127224 166050 FS {A spare_c26_high B spare_c26_high}}
  {spare_c26_or2 OR2x2_ASAP7_75t_R 125874 165240 N {A spare_c26_low B spare_c26_low}}
  {spare_c26_buf2 BUFx2_ASAP7_75t_R 126738 164430 FS {A spare_c26_high}}
  {spare_c26_inv1 INVx1_ASAP7_75t_R 127332 165780 N {A spare_c26_high}}
  {spare_c26_tiehi TIEHIx1_ASAP7_75t_R 126522 166320 N {H spare_c26_high}}
  {spare_c26_tielo TIELOx1_ASAP7_75t_R 126792 166590 FS {L spare_c26_low}}
  {spare_c27_dff0 SDFHx1_ASAP7_75t_R 1188 180360 N {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_dff1 SDFHx1_ASAP7_75t_R 1188 180630 FS {CLK spare_c27_low D spare_c27_low SE spare_c27_low SI spare_c27_low}}
  {spare_c27_icg ICGx1_ASAP7_75t_R 1404 180090 FS {CLK spare_c27_low ENA spare_c27_low SE spare_c27_low}}
  {spare_c27_xor2 XOR2x1_ASAP7_75t_R 1566 180900 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_xnor2 XNOR2x1_ASAP7_75t_R 1566 179820 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_ao22 AO22x1_ASAP7_75t_R 1620 181170 FS {A1 spare_c27_low A2 spare_c27_low B1 spare_c27_low B2 spare_c27_low}}
  {spare_c27_aoi21 AOI21x1_ASAP7_75t_R 1674 179550 FS {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_oai21 OAI21x1_ASAP7_75t_R 2538 180360 N {A1 spare_c27_high A2 spare_c27_high B spare_c27_high}}
  {spare_c27_buf4 BUFx4_ASAP7_75t_R 2376 180090 FS {A spare_c27_high}}
  {spare_c27_inv4 INVx4_ASAP7_75t_R 1242 180900 N {A spare_c27_high}}
  {spare_c27_nand2 NAND2x1_ASAP7_75t_R 1242 179820 N {A spare_c27_high B spare_c27_high}}
  {spare_c27_nor2 NOR2x1_ASAP7_75t_R 2214 180900 N {A spare_c27_low B spare_c27_low}}
  {spare_c27_and2 AND2x2_ASAP7_75t_R 2214 179820 N {A spare_c27_high B spare_c27_high}}
  {spare_c27_or2 OR2x2_ASAP7_75t_R 2538 180630 FS {A spare_c27_low B spare_c27_low}}
  {spare_c27_buf2 BUFx2_ASAP7_75t_R 1728 181440 N {A spare_c27_high}}
  {spare_c27_inv1 INVx1_ASAP7_75t_R 1242 180090 FS {A spare_c27_high}}
  {spare_c27_tiehi TIEHIx1_ASAP7_75t_R 1512 179550 FS {H spare_c27_high}}
  {spare_c27_tielo TIELOx1_ASAP7_75t_R 1782 179280 N {L spare_c27_low}}
  {spare_c28_dff0 SDFHx1_ASAP7_75t_R 29484 183870 FS {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_dff1 SDFHx1_ASAP7_75t_R 29484 184140 N {CLK spare_c28_low D spare_c28_low SE spare_c28_low SI spare_c28_low}}
  {spare_c28_icg ICGx1_ASAP7_75t_R 30186 183600 N {CLK spare_c28_low ENA spare_c28_low SE spare_c28_low}}
  {spare_c28_xor2 XOR2x1_ASAP7_75t_R 29376 183600 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_xnor2 XNOR2x1_ASAP7_75t_R 28836 183870 FS {A spare_c28_low B spare_c28_low}}
  {spare_c28_ao22 AO22x1_ASAP7_75t_R 30834 183870 FS {A1 spare_c28_low A2 spare_c28_low B1 spare_c28_low B2 spare_c28_low}}
  {spare_c28_aoi21 AOI21x1_ASAP7_75t_R 29052 184140 N {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_oai21 OAI21x1_ASAP7_75t_R 30834 184140 N {A1 spare_c28_high A2 spare_c28_high B spare_c28_high}}
  {spare_c28_buf4 BUFx4_ASAP7_75t_R 29322 183330 FS {A spare_c28_high}}
  {spare_c28_inv4 INVx4_ASAP7_75t_R 29052 183600 N {A spare_c28_high}}
  {spare_c28_nand2 NAND2x1_ASAP7_75t_R 30726 183330 FS {A spare_c28_high B spare_c28_high}}
  {spare_c28_nor2 NOR2x1_ASAP7_75t_R 31158 183600 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_and2 AND2x2_ASAP7_75t_R 28512 183870 FS {A spare_c28_high B spare_c28_high}}
  {spare_c28_or2 OR2x2_ASAP7_75t_R 28728 184140 N {A spare_c28_low B spare_c28_low}}
  {spare_c28_buf2 BUFx2_ASAP7_75t_R 31482 183600 N {A spare_c28_high}}
  {spare_c28_inv1 INVx1_ASAP7_75t_R 28350 183870 FS {A spare_c28_high}}
  {spare_c28_tiehi TIEHIx1_ASAP7_75t_R 28620 183600 N {H spare_c28_high}}
  {spare_c28_tielo TIELOx1_ASAP7_75t_R 28782 183330 FS {L spare_c28_low}}
  {spare_c29_dff0 SDFHx1_ASAP7_75t_R 58536 184950 FS {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_dff1 SDFHx1_ASAP7_75t_R 58536 186030 FS {CLK spare_c29_low D spare_c29_low SE spare_c29_low SI spare_c29_low}}
  {spare_c29_icg ICGx1_ASAP7_75t_R 59022 184680 N {CLK spare_c29_low ENA spare_c29_low SE spare_c29_low}}
  {spare_c29_xor2 XOR2x1_ASAP7_75t_R 58806 185490 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_xnor2 XNOR2x1_ASAP7_75t_R 57888 184950 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_ao22 AO22x1_ASAP7_75t_R 59562 185220 N {A1 spare_c29_low A2 spare_c29_low B1 spare_c29_low B2 spare_c29_low}}
  {spare_c29_aoi21 AOI21x1_ASAP7_75t_R 59886 184950 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_oai21 OAI21x1_ASAP7_75t_R 59400 184410 FS {A1 spare_c29_high A2 spare_c29_high B spare_c29_high}}
  {spare_c29_buf4 BUFx4_ASAP7_75t_R 59130 185760 N {A spare_c29_high}}
  {spare_c29_inv4 INVx4_ASAP7_75t_R 59184 184140 N {A spare_c29_high}}
  {spare_c29_nand2 NAND2x1_ASAP7_75t_R 58482 185490 FS {A spare_c29_high B spare_c29_high}}
  {spare_c29_nor2 NOR2x1_ASAP7_75t_R 58374 184410 FS {A spare_c29_low B spare_c29_low}}
  {spare_c29_and2 AND2x2_ASAP7_75t_R 59508 184140 N {A spare_c29_high B spare_c29_high}}
  {spare_c29_or2 OR2x2_ASAP7_75t_R 59508 185760 N {A spare_c29_low B spare_c29_low}}
  {spare_c29_buf2 BUFx2_ASAP7_75t_R 58104 184410 FS {A spare_c29_high}}
  {spare_c29_inv1 INVx1_ASAP7_75t_R 58914 185220 N {A spare_c29_high}}
  {spare_c29_tiehi TIEHIx1_ASAP7_75t_R 58698 184140 N {H spare_c29_high}}
  {spare_c29_tielo TIELOx1_ASAP7_75t_R 57726 184950 FS {L spare_c29_low}}
  {spare_c30_dff0 SDFHx1_ASAP7_75t_R 89748 184680 N {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_dff1 SDFHx1_ASAP7_75t_R 91692 184410 FS {CLK spare_c30_low D spare_c30_low SE spare_c30_low SI spare_c30_low}}
  {spare_c30_icg ICGx1_ASAP7_75t_R 90072 184950 FS {CLK spare_c30_low ENA spare_c30_low SE spare_c30_low}}
  {spare_c30_xor2 XOR2x1_ASAP7_75t_R 90936 185490 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_xnor2 XNOR2x1_ASAP7_75t_R 90126 186300 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_ao22 AO22x1_ASAP7_75t_R 91098 184680 N {A1 spare_c30_low A2 spare_c30_low B1 spare_c30_low B2 spare_c30_low}}
  {spare_c30_aoi21 AOI21x1_ASAP7_75t_R 89856 185220 N {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_oai21 OAI21x1_ASAP7_75t_R 90936 184410 FS {A1 spare_c30_high A2 spare_c30_high B spare_c30_high}}
  {spare_c30_buf4 BUFx4_ASAP7_75t_R 90288 185760 N {A spare_c30_high}}
  {spare_c30_inv4 INVx4_ASAP7_75t_R 89910 183870 FS {A spare_c30_high}}
  {spare_c30_nand2 NAND2x1_ASAP7_75t_R 89640 184140 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_nor2 NOR2x1_ASAP7_75t_R 90072 183600 N {A spare_c30_low B spare_c30_low}}
  {spare_c30_and2 AND2x2_ASAP7_75t_R 90666 183600 N {A spare_c30_high B spare_c30_high}}
  {spare_c30_or2 OR2x2_ASAP7_75t_R 90558 183330 FS {A spare_c30_low B spare_c30_low}}
  {spare_c30_buf2 BUFx2_ASAP7_75t_R 89640 183870 FS {A spare_c30_high}}
  {spare_c30_inv1 INVx1_ASAP7_75t_R 91044 184950 FS {A spare_c30_high}}
  {spare_c30_tiehi TIEHIx1_ASAP7_75t_R 90882 184140 N {H spare_c30_high}}
  {spare_c30_tielo TIELOx1_ASAP7_75t_R 89910 183600 N {L spare_c30_low}}
  {spare_c31_dff0 SDFHx1_ASAP7_75t_R 121716 180360 N {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_dff1 SDFHx1_ASAP7_75t_R 121716 180900 N {CLK spare_c31_low D spare_c31_low SE spare_c31_low SI spare_c31_low}}
  {spare_c31_icg ICGx1_ASAP7_75t_R 121716 179550 FS {CLK spare_c31_low ENA spare_c31_low SE spare_c31_low}}
  {spare_c31_xor2 XOR2x1_ASAP7_75t_R 122094 179280 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_xnor2 XNOR2x1_ASAP7_75t_R 121824 178470 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_ao22 AO22x1_ASAP7_75t_R 123066 180900 N {A1 spare_c31_low A2 spare_c31_low B1 spare_c31_low B2 spare_c31_low}}
  {spare_c31_aoi21 AOI21x1_ASAP7_75t_R 121986 181440 N {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_oai21 OAI21x1_ASAP7_75t_R 121824 178200 N {A1 spare_c31_high A2 spare_c31_high B spare_c31_high}}
  {spare_c31_buf4 BUFx4_ASAP7_75t_R 121716 179280 N {A spare_c31_high}}
  {spare_c31_inv4 INVx4_ASAP7_75t_R 122202 182250 FS {A spare_c31_high}}
  {spare_c31_nand2 NAND2x1_ASAP7_75t_R 122634 178200 N {A spare_c31_high B spare_c31_high}}
  {spare_c31_nor2 NOR2x1_ASAP7_75t_R 122202 177660 N {A spare_c31_low B spare_c31_low}}
  {spare_c31_and2 AND2x2_ASAP7_75t_R 123714 179010 FS {A spare_c31_high B spare_c31_high}}
  {spare_c31_or2 OR2x2_ASAP7_75t_R 124416 179550 FS {A spare_c31_low B spare_c31_low}}
  {spare_c31_buf2 BUFx2_ASAP7_75t_R 124686 179820 N {A spare_c31_high}}
  {spare_c31_inv1 INVx1_ASAP7_75t_R 121770 180090 FS {A spare_c31_high}}
  {spare_c31_tiehi TIEHIx1_ASAP7_75t_R 121770 179820 N {H spare_c31_high}}
  {spare_c31_tielo TIELOx1_ASAP7_75t_R 122310 181980 N {L spare_c31_low}}
  {spare_c32_dff0 SDFHx1_ASAP7_75t_R 148392 183330 FS {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_dff1 SDFHx1_ASAP7_75t_R 148608 183870 FS {CLK spare_c32_low D spare_c32_low SE spare_c32_low SI spare_c32_low}}
  {spare_c32_icg ICGx1_ASAP7_75t_R 148986 183600 N {CLK spare_c32_low ENA spare_c32_low SE spare_c32_low}}
  {spare_c32_xor2 XOR2x1_ASAP7_75t_R 148770 184140 N {A spare_c32_low B spare_c32_low}}
  {spare_c32_xnor2 XNOR2x1_ASAP7_75t_R 148770 184410 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_ao22 AO22x1_ASAP7_75t_R 149742 183330 FS {A1 spare_c32_low A2 spare_c32_low B1 spare_c32_low B2 spare_c32_low}}
  {spare_c32_aoi21 AOI21x1_ASAP7_75t_R 149958 183600 N {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_oai21 OAI21x1_ASAP7_75t_R 149418 184140 N {A1 spare_c32_high A2 spare_c32_high B spare_c32_high}}
  {spare_c32_buf4 BUFx4_ASAP7_75t_R 148338 183600 N {A spare_c32_high}}
  {spare_c32_inv4 INVx4_ASAP7_75t_R 147852 183330 FS {A spare_c32_high}}
  {spare_c32_nand2 NAND2x1_ASAP7_75t_R 148932 184680 N {A spare_c32_high B spare_c32_high}}
  {spare_c32_nor2 NOR2x1_ASAP7_75t_R 148014 183870 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_and2 AND2x2_ASAP7_75t_R 148176 184140 N {A spare_c32_high B spare_c32_high}}
  {spare_c32_or2 OR2x2_ASAP7_75t_R 148446 184410 FS {A spare_c32_low B spare_c32_low}}
  {spare_c32_buf2 BUFx2_ASAP7_75t_R 149958 183870 FS {A spare_c32_high}}
  {spare_c32_inv1 INVx1_ASAP7_75t_R 149418 184410 FS {A spare_c32_high}}
  {spare_c32_tiehi TIEHIx1_ASAP7_75t_R 148770 184680 N {H spare_c32_high}}
  {spare_c32_tielo TIELOx1_ASAP7_75t_R 149256 184680 N {L spare_c32_low}}
  {spare_c33_dff0 SDFHx1_ASAP7_75t_R 180036 180360 N {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_dff1 SDFHx1_ASAP7_75t_R 180036 180630 FS {CLK spare_c33_low D spare_c33_low SE spare_c33_low SI spare_c33_low}}
  {spare_c33_icg ICGx1_ASAP7_75t_R 180252 180900 N {CLK spare_c33_low ENA spare_c33_low SE spare_c33_low}}
  {spare_c33_xor2 XOR2x1_ASAP7_75t_R 180414 179820 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_xnor2 XNOR2x1_ASAP7_75t_R 180738 180090 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_ao22 AO22x1_ASAP7_75t_R 180090 180090 FS {A1 spare_c33_low A2 spare_c33_low B1 spare_c33_low B2 spare_c33_low}}
  {spare_c33_aoi21 AOI21x1_ASAP7_75t_R 180522 181170 FS {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_oai21 OAI21x1_ASAP7_75t_R 180522 179550 FS {A1 spare_c33_high A2 spare_c33_high B spare_c33_high}}
  {spare_c33_buf4 BUFx4_ASAP7_75t_R 181386 180360 N {A spare_c33_high}}
  {spare_c33_inv4 INVx4_ASAP7_75t_R 180090 179820 N {A spare_c33_high}}
  {spare_c33_nand2 NAND2x1_ASAP7_75t_R 181062 179820 N {A spare_c33_high B spare_c33_high}}
  {spare_c33_nor2 NOR2x1_ASAP7_75t_R 181386 180630 FS {A spare_c33_low B spare_c33_low}}
  {spare_c33_and2 AND2x2_ASAP7_75t_R 181386 180090 FS {A spare_c33_high B spare_c33_high}}
  {spare_c33_or2 OR2x2_ASAP7_75t_R 180576 179280 N {A spare_c33_low B spare_c33_low}}
  {spare_c33_buf2 BUFx2_ASAP7_75t_R 180252 181170 FS {A spare_c33_high}}
  {spare_c33_inv1 INVx1_ASAP7_75t_R 180090 180900 N {A spare_c33_high}}
  {spare_c33_tiehi TIEHIx1_ASAP7_75t_R 180360 179550 FS {H spare_c33_high}}
  {spare_c33_tielo TIELOx1_ASAP7_75t_R 180954 181170 FS {L spare_c33_low}}
  {spare_c34_dff0 SDFHx1_ASAP7_75t_R 199098 183330 FS {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_dff1 SDFHx1_ASAP7_75t_R 198504 183600 N {CLK spare_c34_low D spare_c34_low SE spare_c34_low SI spare_c34_low}}
  {spare_c34_icg ICGx1_ASAP7_75t_R 200124 183600 N {CLK spare_c34_low ENA spare_c34_low SE spare_c34_low}}
  {spare_c34_xor2 XOR2x1_ASAP7_75t_R 199368 184140 N {A spare_c34_low B spare_c34_low}}
  {spare_c34_xnor2 XNOR2x1_ASAP7_75t_R 199800 183870 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_ao22 AO22x1_ASAP7_75t_R 198612 183330 FS {A1 spare_c34_low A2 spare_c34_low B1 spare_c34_low B2 spare_c34_low}}
  {spare_c34_aoi21 AOI21x1_ASAP7_75t_R 199206 183870 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_oai21 OAI21x1_ASAP7_75t_R 200772 183330 FS {A1 spare_c34_high A2 spare_c34_high B spare_c34_high}}
  {spare_c34_buf4 BUFx4_ASAP7_75t_R 200178 184140 N {A spare_c34_high}}
  {spare_c34_inv4 INVx4_ASAP7_75t_R 198666 183870 FS {A spare_c34_high}}
  {spare_c34_nand2 NAND2x1_ASAP7_75t_R 198882 184140 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_nor2 NOR2x1_ASAP7_75t_R 201204 183330 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_and2 AND2x2_ASAP7_75t_R 198180 183600 N {A spare_c34_high B spare_c34_high}}
  {spare_c34_or2 OR2x2_ASAP7_75t_R 200772 183870 FS {A spare_c34_low B spare_c34_low}}
  {spare_c34_buf2 BUFx2_ASAP7_75t_R 201096 183600 N {A spare_c34_high}}
  {spare_c34_inv1 INVx1_ASAP7_75t_R 200448 183870 FS {A spare_c34_high}}
  {spare_c34_tiehi TIEHIx1_ASAP7_75t_R 198504 183870 FS {H spare_c34_high}}
  {spare_c34_tielo TIELOx1_ASAP7_75t_R 198720 184140 N {L spare_c34_low}}
  {spare_c35_dff0 SDFHx1_ASAP7_75t_R 232956 183330 FS {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_dff1 SDFHx1_ASAP7_75t_R 232956 183600 N {CLK spare_c35_low D spare_c35_low SE spare_c35_low SI spare_c35_low}}
  {spare_c35_icg ICGx1_ASAP7_75t_R 233172 183870 FS {CLK spare_c35_low ENA spare_c35_low SE spare_c35_low}}
  {spare_c35_xor2 XOR2x1_ASAP7_75t_R 233280 184140 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_xnor2 XNOR2x1_ASAP7_75t_R 232308 183330 FS {A spare_c35_low B spare_c35_low}}
  {spare_c35_ao22 AO22x1_ASAP7_75t_R 234306 183330 FS {A1 spare_c35_low A2 spare_c35_low B1 spare_c35_low B2 spare_c35_low}}
  {spare_c35_aoi21 AOI21x1_ASAP7_75t_R 233442 184410 FS {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_oai21 OAI21x1_ASAP7_75t_R 232524 183600 N {A1 spare_c35_high A2 spare_c35_high B spare_c35_high}}
  {spare_c35_buf4 BUFx4_ASAP7_75t_R 234306 183600 N {A spare_c35_high}}
  {spare_c35_inv4 INVx4_ASAP7_75t_R 232848 183870 FS {A spare_c35_high}}
  {spare_c35_nand2 NAND2x1_ASAP7_75t_R 234144 183870 FS {A spare_c35_high B spare_c35_high}}
  {spare_c35_nor2 NOR2x1_ASAP7_75t_R 233928 184140 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_and2 AND2x2_ASAP7_75t_R 234792 183330 FS {A spare_c35_high B spare_c35_high}}
  {spare_c35_or2 OR2x2_ASAP7_75t_R 232956 184140 N {A spare_c35_low B spare_c35_low}}
  {spare_c35_buf2 BUFx2_ASAP7_75t_R 233496 184680 N {A spare_c35_high}}
  {spare_c35_inv1 INVx1_ASAP7_75t_R 233280 184410 FS {A spare_c35_high}}
  {spare_c35_tiehi TIEHIx1_ASAP7_75t_R 234684 183600 N {H spare_c35_high}}
  {spare_c35_tielo TIELOx1_ASAP7_75t_R 233874 184410 FS {L spare_c35_low}}
  {spare_c36_dff0 SDFHx1_ASAP7_75t_R 14958 195480 N {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_dff1 SDFHx1_ASAP7_75t_R 14958 196290 FS {CLK spare_c36_low D spare_c36_low SE spare_c36_low SI spare_c36_low}}
  {spare_c36_icg ICGx1_ASAP7_75t_R 14688 195210 FS {CLK spare_c36_low ENA spare_c36_low SE spare_c36_low}}
  {spare_c36_xor2 XOR2x1_ASAP7_75t_R 15228 196020 N {A spare_c36_low B spare_c36_low}}
  {spare_c36_xnor2 XNOR2x1_ASAP7_75t_R 15930 195210 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_ao22 AO22x1_ASAP7_75t_R 16308 195480 N {A1 spare_c36_low A2 spare_c36_low B1 spare_c36_low B2 spare_c36_low}}
  {spare_c36_aoi21 AOI21x1_ASAP7_75t_R 15444 194400 N {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_oai21 OAI21x1_ASAP7_75t_R 14526 195750 FS {A1 spare_c36_high A2 spare_c36_high B spare_c36_high}}
  {spare_c36_buf4 BUFx4_ASAP7_75t_R 14580 195480 N {A spare_c36_high}}
  {spare_c36_inv4 INVx4_ASAP7_75t_R 14904 196020 N {A spare_c36_high}}
  {spare_c36_nand2 NAND2x1_ASAP7_75t_R 16038 196020 N {A spare_c36_high B spare_c36_high}}
  {spare_c36_nor2 NOR2x1_ASAP7_75t_R 16362 195750 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_and2 AND2x2_ASAP7_75t_R 16794 195480 N {A spare_c36_high B spare_c36_high}}
  {spare_c36_or2 OR2x2_ASAP7_75t_R 14364 195210 FS {A spare_c36_low B spare_c36_low}}
  {spare_c36_buf2 BUFx2_ASAP7_75t_R 16578 195210 FS {A spare_c36_high}}
  {spare_c36_inv1 INVx1_ASAP7_75t_R 15282 194400 N {A spare_c36_high}}
  {spare_c36_tiehi TIEHIx1_ASAP7_75t_R 15552 194130 FS {H spare_c36_high}}
  {spare_c36_tielo TIELOx1_ASAP7_75t_R 14742 196020 N {L spare_c36_low}}
  {spare_c37_dff0 SDFHx1_ASAP7_75t_R 38826 196020 N {CLK spare_c37_low D spare_c37_low SE spare_c37_low SI spare_c37_low}}
  {spare_c37_dff1 SDFHx1_ASAP7_75t_R 38556 194940 N {CLK spare_c37_low D spare_c37_low SE spare_c37_low SI spare_c37_low}}
  {spare_c37_icg ICGx1_ASAP7_75t_R 38988 195750 FS {CLK spare_c37_low ENA spare_c37_low SE spare_c37_low}}
  {spare_c37_xor2 XOR2x1_ASAP7_75t_R 38178 196020 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_xnor2 XNOR2x1_ASAP7_75t_R 38070 195750 FS {A spare_c37_low B spare_c37_low}}
  {spare_c37_ao22 AO22x1_ASAP7_75t_R 39744 196830 FS {A1 spare_c37_low A2 spare_c37_low B1 spare_c37_low B2 spare_c37_low}}
  {spare_c37_aoi21 AOI21x1_ASAP7_75t_R 38718 195210 FS {A1 spare_c37_high A2 spare_c37_high B spare_c37_high}}
  {spare_c37_oai21 OAI21x1_ASAP7_75t_R 37746 196020 N {A1 spare_c37_high A2 spare_c37_high B spare_c37_high}}
  {spare_c37_buf4 BUFx4_ASAP7_75t_R 39744 197370 FS {A spare_c37_high}}
  {spare_c37_inv4 INVx4_ASAP7_75t_R 39312 195210 FS {A spare_c37_high}}
  {spare_c37_nand2 NAND2x1_ASAP7_75t_R 40068 197100 N {A spare_c37_high B spare_c37_high}}
  {spare_c37_nor2 NOR2x1_ASAP7_75t_R 38070 196560 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_and2 AND2x2_ASAP7_75t_R 39312 194130 FS {A spare_c37_high B spare_c37_high}}
  {spare_c37_or2 OR2x2_ASAP7_75t_R 38340 197100 N {A spare_c37_low B spare_c37_low}}
  {spare_c37_buf2 BUFx2_ASAP7_75t_R 39150 197910 FS {A spare_c37_high}}
  {spare_c37_inv1 INVx1_ASAP7_75t_R 39906 196290 FS {A spare_c37_high}}
  {spare_c37_tiehi TIEHIx1_ASAP7_75t_R 39960 196560 N {H spare_c37_high}}
  {spare_c37_tielo TIELOx1_ASAP7_75t_R 38340 196290 FS {L spare_c37_low}}
  {spare_c38_dff0 SDFHx1_ASAP7_75t_R 72846 195750 FS {CLK spare_c38_low D spare_c38_low SE spare_c38_low SI spare_c38_low}}
  {spare_c38_dff1 SDFHx1_ASAP7_75t_R 72846 196020 N {CLK spare_c38_low D spare_c38_low SE spare_c38_low SI spare_c38_low}}
  {spare_c38_icg ICGx1_ASAP7_75t_R 73008 196290 FS {CLK spare_c38_low ENA spare_c38_low SE spare_c38_low}}
  {spare_c38_xor2 XOR2x1_ASAP7_75t_R 73224 195480 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_xnor2 XNOR2x1_ASAP7_75t_R 72900 196560 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_ao22 AO22x1_ASAP7_75t_R 72360 196020 N {A1 spare_c38_low A2 spare_c38_low B1 spare_c38_low B2 spare_c38_low}}
  {spare_c38_aoi21 AOI21x1_ASAP7_75t_R 73980 196290 FS {A1 spare_c38_high A2 spare_c38_high B spare_c38_high}}
  {spare_c38_oai21 OAI21x1_ASAP7_75t_R 72576 196290 FS {A1 spare_c38_high A2 spare_c38_high B spare_c38_high}}
  {spare_c38_buf4 BUFx4_ASAP7_75t_R 72468 195750 FS {A spare_c38_high}}
  {spare_c38_inv4 INVx4_ASAP7_75t_R 74196 196020 N {A spare_c38_high}}
  {spare_c38_nand2 NAND2x1_ASAP7_75t_R 74520 195750 FS {A spare_c38_high B spare_c38_high}}
  {spare_c38_nor2 NOR2x1_ASAP7_75t_R 74034 195210 FS {A spare_c38_low B spare_c38_low}}
  {spare_c38_and2 AND2x2_ASAP7_75t_R 73764 194940 N {A spare_c38_high B spare_c38_high}}
  {spare_c38_or2 OR2x2_ASAP7_75t_R 73332 197100 N {A spare_c38_low B spare_c38_low}}
  {spare_c38_buf2 BUFx2_ASAP7_75t_R 73872 195480 N {A spare_c38_high}}
  {spare_c38_inv1 INVx1_ASAP7_75t_R 72954 194940 N {A spare_c38_high}}
  {spare_c38_tiehi TIEHIx1_ASAP7_75t_R 73170 196830 FS {H spare_c38_high}}
  {spare_c38_tielo TIELOx1_ASAP7_75t_R 73710 194670 FS {L spare_c38_low}}
  {spare_c39_dff0 SDFHx1_ASAP7_75t_R 99846 193860 N {CLK spare_c39_low D spare_c39_low SE spare_c39_low SI spare_c39_low}}
  {spare_c39_dff1 SDFHx1_ASAP7_75t_R 99252 194130 FS {CLK spare_c39_low D spare_c39_low SE spare_c39_low SI spare_c39_low}}
  {spare_c39_icg ICGx1_ASAP7_75t_R 98874 193860 N {CLK spare_c39_low ENA spare_c39_low SE spare_c39_low}}
  {spare_c39_xor2 XOR2x1_ASAP7_75t_R 99738 194670 FS {A spare_c39_low B spare_c39_low}}
  {spare_c39_xnor2 XNOR2x1_ASAP7_75t_R 99738 193050 FS {A spare_c39_low B spare_c39_low}}
  {spare_c39_ao22 AO22x1_ASAP7_75t_R 100602 192510 FS {A1 spare_c39_low A2 spare_c39_low B1 spare_c39_low B2 spare_c39_low}}
  {spare_c39_aoi21 AOI21x1_ASAP7_75t_R 99144 193320 N {A1 spare_c39_high A2 spare_c39_high B spare_c39_high}}
  {spare_c39_oai21 OAI21x1_ASAP7_75t_R 98820 194130 FS {A1 spare_c39_high A2 spare_c39_high B spare_c39_high}}
  {spare_c39_buf4 BUFx4_ASAP7_75t_R 100008 192510 FS {A spare_c39_high}}
  {spare_c39_inv4 INVx4_ASAP7_75t_R 99414 194670 FS {A spare_c39_high}}
  {spare_c39_nand2 NAND2x1_ASAP7_75t_R 99414 193050 FS {A spare_c39_high B spare_c39_high}}
  {spare_c39_nor2 NOR2x1_ASAP7_75t_R 98550 193860 N {A spare_c39_low B spare_c39_low}}
  {spare_c39_and2 AND2x2_ASAP7_75t_R 100548 192240 N {A spare_c39_high B spare_c39_high}}
  {spare_c39_or2 OR2x2_ASAP7_75t_R 98928 194400 N {A spare_c39_low B spare_c39_low}}
  {spare_c39_buf2 BUFx2_ASAP7_75t_R 100062 192240 N {A spare_c39_high}}
  {spare_c39_inv1 INVx1_ASAP7_75t_R 100818 194130 FS {A spare_c39_high}}
  {spare_c39_tiehi TIEHIx1_ASAP7_75t_R 101034 193590 FS {H spare_c39_high}}
  {spare_c39_tielo TIELOx1_ASAP7_75t_R 101034 193320 N {L spare_c39_low}}
  {spare_c40_dff0 SDFHx1_ASAP7_75t_R 130680 195480 N {CLK spare_c40_low D spare_c40_low SE spare_c40_low SI spare_c40_low}}
  {spare_c40_dff1 SDFHx1_ASAP7_75t_R 130680 193860 N {CLK spare_c40_low D spare_c40_low SE spare_c40_low SI spare_c40_low}}
  {spare_c40_icg ICGx1_ASAP7_75t_R 130680 195210 FS {CLK spare_c40_low ENA spare_c40_low SE spare_c40_low}}
  {spare_c40_xor2 XOR2x1_ASAP7_75t_R 130950 195750 FS {A spare_c40_low B spare_c40_low}}
  {spare_c40_xnor2 XNOR2x1_ASAP7_75t_R 130032 195480 N {A spare_c40_low B spare_c40_low}}
  {spare_c40_ao22 AO22x1_ASAP7_75t_R 130464 194940 N {A1 spare_c40_low A2 spare_c40_low B1 spare_c40_low B2 spare_c40_low}}
  {spare_c40_aoi21 AOI21x1_ASAP7_75t_R 131274 196560 N {A1 spare_c40_high A2 spare_c40_high B spare_c40_high}}
  {spare_c40_oai21 OAI21x1_ASAP7_75t_R 131166 196830 FS {A1 spare_c40_high A2 spare_c40_high B spare_c40_high}}
  {spare_c40_buf4 BUFx4_ASAP7_75t_R 130140 196020 N {A spare_c40_high}}
  {spare_c40_inv4 INVx4_ASAP7_75t_R 131598 194940 N {A spare_c40_high}}
  {spare_c40_nand2 NAND2x1_ASAP7_75t_R 131274 194130 FS {A spare_c40_high B spare_c40_high}}
  {spare_c40_nor2 NOR2x1_ASAP7_75t_R 131976 194670 FS {A spare_c40_low B spare_c40_low}}
  {spare_c40_and2 AND2x2_ASAP7_75t_R 130680 196560 N {A spare_c40_high B spare_c40_high}}
  {spare_c40_or2 OR2x2_ASAP7_75t_R 130302 196290 FS {A spare_c40_low B spare_c40_low}}
  {spare_c40_buf2 BUFx2_ASAP7_75t_R 130680 195750 FS {A spare_c40_high}}
  {spare_c40_inv1 INVx1_ASAP7_75t_R 130302 194940 N {A spare_c40_high}}
  {spare_c40_tiehi TIEHIx1_ASAP7_75t_R 132084 196290 FS {H spare_c40_high}}
  {spare_c40_tielo TIELOx1_ASAP7_75t_R 131004 196830 FS {L spare_c40_low}}
  {spare_c41_dff0 SDFHx1_ASAP7_75t_R 157302 195750 FS {CLK spare_c41_low D spare_c41_low SE spare_c41_low SI spare_c41_low}}
  {spare_c41_dff1 SDFHx1_ASAP7_75t_R 157194 196020 N {CLK spare_c41_low D spare_c41_low SE spare_c41_low SI spare_c41_low}}
  {spare_c41_icg ICGx1_ASAP7_75t_R 156330 195750 FS {CLK spare_c41_low ENA spare_c41_low SE spare_c41_low}}
  {spare_c41_xor2 XOR2x1_ASAP7_75t_R 157734 195480 N {A spare_c41_low B spare_c41_low}}
  {spare_c41_xnor2 XNOR2x1_ASAP7_75t_R 157680 196290 FS {A spare_c41_low B spare_c41_low}}
  {spare_c41_ao22 AO22x1_ASAP7_75t_R 157680 195210 FS {A1 spare_c41_low A2 spare_c41_low B1 spare_c41_low B2 spare_c41_low}}
  {spare_c41_aoi21 AOI21x1_ASAP7_75t_R 157788 194940 N {A1 spare_c41_high A2 spare_c41_high B spare_c41_high}}
  {spare_c41_oai21 OAI21x1_ASAP7_75t_R 157788 196560 N {A1 spare_c41_high A2 spare_c41_high B spare_c41_high}}
  {spare_c41_buf4 BUFx4_ASAP7_75t_R 157788 196830 FS {A spare_c41_high}}
  {spare_c41_inv4 INVx4_ASAP7_75t_R 158220 196560 N {A spare_c41_high}}
  {spare_c41_nand2 NAND2x1_ASAP7_75t_R 157842 194400 N {A spare_c41_high B spare_c41_high}}
  {spare_c41_nor2 NOR2x1_ASAP7_75t_R 157842 197100 N {A spare_c41_low B spare_c41_low}}
  {spare_c41_and2 AND2x2_ASAP7_75t_R 158166 196830 FS {A spare_c41_high B spare_c41_high}}
  {spare_c41_or2 OR2x2_ASAP7_75t_R 157842 197370 FS {A spare_c41_low B spare_c41_low}}
  {spare_c41_buf2 BUFx2_ASAP7_75t_R 158328 196290 FS {A spare_c41_high}}
  {spare_c41_inv1 INVx1_ASAP7_75t_R 158220 194940 N {A spare_c41_high}}
  {spare_c41_tiehi TIEHIx1_ASAP7_75t_R 157032 196020 N {H spare_c41_high}}
  {spare_c41_tielo TIELOx1_ASAP7_75t_R 157842 194670 FS {L spare_c41_low}}
  {spare_c42_dff0 SDFHx1_ASAP7_75t_R 189378 195480 N {CLK spare_c42_low D spare_c42_low SE spare_c42_low SI spare_c42_low}}
  {spare_c42_dff1 SDFHx1_ASAP7_75t_R 189378 195210 FS {CLK spare_c42_low D spare_c42_low SE spare_c42_low SI spare_c42_low}}
  {spare_c42_icg ICGx1_ASAP7_75t_R 189594 195750 FS {CLK spare_c42_low ENA spare_c42_low SE spare_c42_low}}
  {spare_c42_xor2 XOR2x1_ASAP7_75t_R 189702 194940 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_xnor2 XNOR2x1_ASAP7_75t_R 189702 196020 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_ao22 AO22x1_ASAP7_75t_R 189810 194670 FS {A1 spare_c42_low A2 spare_c42_low B1 spare_c42_low B2 spare_c42_low}}
  {spare_c42_aoi21 AOI21x1_ASAP7_75t_R 189810 196290 FS {A1 spare_c42_high A2 spare_c42_high B spare_c42_high}}
  {spare_c42_oai21 OAI21x1_ASAP7_75t_R 188946 195480 N {A1 spare_c42_high A2 spare_c42_high B spare_c42_high}}
  {spare_c42_buf4 BUFx4_ASAP7_75t_R 190728 195480 N {A spare_c42_high}}
  {spare_c42_inv4 INVx4_ASAP7_75t_R 190566 195750 FS {A spare_c42_high}}
  {spare_c42_nand2 NAND2x1_ASAP7_75t_R 189378 194940 N {A spare_c42_high B spare_c42_high}}
  {spare_c42_nor2 NOR2x1_ASAP7_75t_R 190350 194940 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_and2 AND2x2_ASAP7_75t_R 189378 196020 N {A spare_c42_high B spare_c42_high}}
  {spare_c42_or2 OR2x2_ASAP7_75t_R 190350 196020 N {A spare_c42_low B spare_c42_low}}
  {spare_c42_buf2 BUFx2_ASAP7_75t_R 189108 195210 FS {A spare_c42_high}}
  {spare_c42_inv1 INVx1_ASAP7_75t_R 190728 195210 FS {A spare_c42_high}}
  {spare_c42_tiehi TIEHIx1_ASAP7_75t_R 190242 196290 FS {H spare_c42_high}}
  {spare_c42_tielo TIELOx1_ASAP7_75t_R 189972 194400 N {L spare_c42_low}}
  {spare_c43_dff0 SDFHx1_ASAP7_75t_R 214974 195750 FS {CLK spare_c43_low D spare_c43_low SE spare_c43_low SI spare_c43_low}}
  {spare_c43_dff1 SDFHx1_ASAP7_75t_R 215028 196020 N {CLK spare_c43_low D spare_c43_low SE spare_c43_low SI spare_c43_low}}
  {spare_c43_icg ICGx1_ASAP7_75t_R 215082 195210 FS {CLK spare_c43_low ENA spare_c43_low SE spare_c43_low}}
  {spare_c43_xor2 XOR2x1_ASAP7_75t_R 215028 196290 FS {A spare_c43_low B spare_c43_low}}
  {spare_c43_xnor2 XNOR2x1_ASAP7_75t_R 215298 196560 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_ao22 AO22x1_ASAP7_75t_R 215190 195480 N {A1 spare_c43_low A2 spare_c43_low B1 spare_c43_low B2 spare_c43_low}}
  {spare_c43_aoi21 AOI21x1_ASAP7_75t_R 215406 194940 N {A1 spare_c43_high A2 spare_c43_high B spare_c43_high}}
  {spare_c43_oai21 OAI21x1_ASAP7_75t_R 214542 195750 FS {A1 spare_c43_high A2 spare_c43_high B spare_c43_high}}
  {spare_c43_buf4 BUFx4_ASAP7_75t_R 215460 194670 FS {A spare_c43_high}}
  {spare_c43_inv4 INVx4_ASAP7_75t_R 215460 196830 FS {A spare_c43_high}}
  {spare_c43_nand2 NAND2x1_ASAP7_75t_R 214218 195750 FS {A spare_c43_high B spare_c43_high}}
  {spare_c43_nor2 NOR2x1_ASAP7_75t_R 215946 196560 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_and2 AND2x2_ASAP7_75t_R 214704 196290 FS {A spare_c43_high B spare_c43_high}}
  {spare_c43_or2 OR2x2_ASAP7_75t_R 215460 194400 N {A spare_c43_low B spare_c43_low}}
  {spare_c43_buf2 BUFx2_ASAP7_75t_R 215514 197100 N {A spare_c43_high}}
  {spare_c43_inv1 INVx1_ASAP7_75t_R 214920 195210 FS {A spare_c43_high}}
  {spare_c43_tiehi TIEHIx1_ASAP7_75t_R 216216 196290 FS {H spare_c43_high}}
  {spare_c43_tielo TIELOx1_ASAP7_75t_R 215136 196560 N {L spare_c43_low}}
  {spare_c44_dff0 SDFHx1_ASAP7_75t_R 246726 195480 N {CLK spare_c44_low D spare_c44_low SE spare_c44_low SI spare_c44_low}}
  {spare_c44_dff1 SDFHx1_ASAP7_75t_R 246726 195210 FS {CLK spare_c44_low D spare_c44_low SE spare_c44_low SI spare_c44_low}}
  {spare_c44_icg ICGx1_ASAP7_75t_R 246942 195750 FS {CLK spare_c44_low ENA spare_c44_low SE spare_c44_low}}
  {spare_c44_xor2 XOR2x1_ASAP7_75t_R 247104 194940 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_xnor2 XNOR2x1_ASAP7_75t_R 247104 196020 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_ao22 AO22x1_ASAP7_75t_R 247158 194670 FS {A1 spare_c44_low A2 spare_c44_low B1 spare_c44_low B2 spare_c44_low}}
  {spare_c44_aoi21 AOI21x1_ASAP7_75t_R 247212 196290 FS {A1 spare_c44_high A2 spare_c44_high B spare_c44_high}}
  {spare_c44_oai21 OAI21x1_ASAP7_75t_R 246294 195480 N {A1 spare_c44_high A2 spare_c44_high B spare_c44_high}}
  {spare_c44_buf4 BUFx4_ASAP7_75t_R 246564 195750 FS {A spare_c44_high}}
  {spare_c44_inv4 INVx4_ASAP7_75t_R 246780 194940 N {A spare_c44_high}}
  {spare_c44_nand2 NAND2x1_ASAP7_75t_R 246780 196020 N {A spare_c44_high B spare_c44_high}}
  {spare_c44_nor2 NOR2x1_ASAP7_75t_R 247752 194940 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_and2 AND2x2_ASAP7_75t_R 247752 196020 N {A spare_c44_high B spare_c44_high}}
  {spare_c44_or2 OR2x2_ASAP7_75t_R 247266 194400 N {A spare_c44_low B spare_c44_low}}
  {spare_c44_buf2 BUFx2_ASAP7_75t_R 246456 195210 FS {A spare_c44_high}}
  {spare_c44_inv1 INVx1_ASAP7_75t_R 247914 195750 FS {A spare_c44_high}}
  {spare_c44_tiehi TIEHIx1_ASAP7_75t_R 247050 196290 FS {H spare_c44_high}}
  {spare_c44_tielo TIELOx1_ASAP7_75t_R 247320 196560 N {L spare_c44_low}}
  {spare_c45_dff0 SDFHx1_ASAP7_75t_R 1512 210870 FS {CLK spare_c45_low D spare_c45_low SE spare_c45_low SI spare_c45_low}}
  {spare_c45_dff1 SDFHx1_ASAP7_75t_R 1512 211140 N {CLK spare_c45_low D spare_c45_low SE spare_c45_low SI spare_c45_low}}
  {spare_c45_icg ICGx1_ASAP7_75t_R 1728 211410 FS {CLK spare_c45_low ENA spare_c45_low SE spare_c45_low}}
  {spare_c45_xor2 XOR2x1_ASAP7_75t_R 2322 210600 N {A spare_c45_low B spare_c45_low}}
  {spare_c45_xnor2 XNOR2x1_ASAP7_75t_R 1890 211680 N {A spare_c45_low B spare_c45_low}}
  {spare_c45_ao22 AO22x1_ASAP7_75t_R 2862 210870 FS {A1 spare_c45_low A2 spare_c45_low B1 spare_c45_low B2 spare_c45_low}}
  {spare_c45_aoi21 AOI21x1_ASAP7_75t_R 1242 210600 N {A1 spare_c45_high A2 spare_c45_high B spare_c45_high}}
  {spare_c45_oai21 OAI21x1_ASAP7_75t_R 1998 211950 FS {A1 spare_c45_high A2 spare_c45_high B spare_c45_high}}
  {spare_c45_buf4 BUFx4_ASAP7_75t_R 2862 211140 N {A spare_c45_high}}
  {spare_c45_inv4 INVx4_ASAP7_75t_R 1404 211410 FS {A spare_c45_high}}
  {spare_c45_nand2 NAND2x1_ASAP7_75t_R 2700 211410 FS {A spare_c45_high B spare_c45_high}}
  {spare_c45_nor2 NOR2x1_ASAP7_75t_R 1350 210330 FS {A spare_c45_low B spare_c45_low}}
  {spare_c45_and2 AND2x2_ASAP7_75t_R 2970 210600 N {A spare_c45_high B spare_c45_high}}
  {spare_c45_or2 OR2x2_ASAP7_75t_R 1566 211680 N {A spare_c45_low B spare_c45_low}}
  {spare_c45_buf2 BUFx2_ASAP7_75t_R 3348 210870 FS {A spare_c45_high}}
  {spare_c45_inv1 INVx1_ASAP7_75t_R 2538 211680 N {A spare_c45_high}}
  {spare_c45_tiehi TIEHIx1_ASAP7_75t_R 1836 211950 FS {H spare_c45_high}}
  {spare_c45_tielo TIELOx1_ASAP7_75t_R 2106 209520 N {L spare_c45_low}}
  {spare_c46_dff0 SDFHx1_ASAP7_75t_R 32994 211950 FS {CLK spare_c46_low D spare_c46_low SE spare_c46_low SI spare_c46_low}}
  {spare_c46_dff1 SDFHx1_ASAP7_75t_R 34128 211410 FS {CLK spare_c46_low D spare_c46_low SE spare_c46_low SI spare_c46_low}}
  {spare_c46_icg ICGx1_ASAP7_75t_R 33480 213030 FS {CLK spare_c46_low ENA spare_c46_low SE spare_c46_low}}
  {spare_c46_xor2 XOR2x1_ASAP7_75t_R 34344 211950 FS {A spare_c46_low B spare_c46_low}}
  {spare_c46_xnor2 XNOR2x1_ASAP7_75t_R 34290 212490 FS {A spare_c46_low B spare_c46_low}}
  {spare_c46_ao22 AO22x1_ASAP7_75t_R 32346 211410 FS {A1 spare_c46_low A2 spare_c46_low B1 spare_c46_low B2 spare_c46_low}}
  {spare_c46_aoi21 AOI21x1_ASAP7_75t_R 33696 212760 N {A1 spare_c46_high A2 spare_c46_high B spare_c46_high}}
  {spare_c46_oai21 OAI21x1_ASAP7_75t_R 32778 213030 FS {A1 spare_c46_high A2 spare_c46_high B spare_c46_high}}
  {spare_c46_buf4 BUFx4_ASAP7_75t_R 33858 213300 N {A spare_c46_high}}
  {spare_c46_inv4 INVx4_ASAP7_75t_R 34722 212220 N {A spare_c46_high}}
  {spare_c46_nand2 NAND2x1_ASAP7_75t_R 33318 210330 FS {A spare_c46_high B spare_c46_high}}
  {spare_c46_nor2 NOR2x1_ASAP7_75t_R 33048 210600 N {A spare_c46_low B spare_c46_low}}
  {spare_c46_and2 AND2x2_ASAP7_75t_R 34938 212490 FS {A spare_c46_high B spare_c46_high}}
  {spare_c46_or2 OR2x2_ASAP7_75t_R 34236 213300 N {A spare_c46_low B spare_c46_low}}
  {spare_c46_buf2 BUFx2_ASAP7_75t_R 33156 211410 FS {A spare_c46_high}}
  {spare_c46_inv1 INVx1_ASAP7_75t_R 33210 211680 N {A spare_c46_high}}
  {spare_c46_tiehi TIEHIx1_ASAP7_75t_R 34020 211680 N {H spare_c46_high}}
  {spare_c46_tielo TIELOx1_ASAP7_75t_R 33426 211140 N {L spare_c46_low}}
  {spare_c47_dff0 SDFHx1_ASAP7_75t_R 57240 210600 N {CLK spare_c47_low D spare_c47_low SE spare_c47_low SI spare_c47_low}}
  {spare_c47_dff1 SDFHx1_ASAP7_75t_R 56754 210870 FS {CLK spare_c47_low D spare_c47_low SE spare_c47_low SI spare_c47_low}}
  {spare_c47_icg ICGx1_ASAP7_75t_R 57078 210330 FS {CLK spare_c47_low ENA spare_c47_low SE spare_c47_low}}
  {spare_c47_xor2 XOR2x1_ASAP7_75t_R 57348 210060 N {A spare_c47_low B spare_c47_low}}
  {spare_c47_xnor2 XNOR2x1_ASAP7_75t_R 57240 211140 N {A spare_c47_low B spare_c47_low}}
  {spare_c47_ao22 AO22x1_ASAP7_75t_R 56754 210600 N {A1 spare_c47_low A2 spare_c47_low B1 spare_c47_low B2 spare_c47_low}}
  {spare_c47_aoi21 AOI21x1_ASAP7_75t_R 57618 209790 FS {A1 spare_c47_high A2 spare_c47_high B spare_c47_high}}
  {spare_c47_oai21 OAI21x1_ASAP7_75t_R 57510 211410 FS {A1 spare_c47_high A2 spare_c47_high B spare_c47_high}}
  {spare_c47_buf4 BUFx4_ASAP7_75t_R 57726 209520 N {A spare_c47_high}}
  {spare_c47_inv4 INVx4_ASAP7_75t_R 57726 211680 N {A spare_c47_high}}
  {spare_c47_nand2 NAND2x1_ASAP7_75t_R 58698 210870 FS {A spare_c47_high B spare_c47_high}}
  {spare_c47_nor2 NOR2x1_ASAP7_75t_R 56754 210330 FS {A spare_c47_low B spare_c47_low}}
  {spare_c47_and2 AND2x2_ASAP7_75t_R 57024 210060 N {A spare_c47_high B spare_c47_high}}
  {spare_c47_or2 OR2x2_ASAP7_75t_R 57294 209790 FS {A spare_c47_low B spare_c47_low}}
  {spare_c47_buf2 BUFx2_ASAP7_75t_R 56484 210600 N {A spare_c47_high}}
  {spare_c47_inv1 INVx1_ASAP7_75t_R 57078 211140 N {A spare_c47_high}}
  {spare_c47_tiehi TIEHIx1_ASAP7_75t_R 57348 211410 FS {H spare_c47_high}}
  {spare_c47_tielo TIELOx1_ASAP7_75t_R 57564 209520 N {L spare_c47_low}}
  {spare_c48_dff0 SDFHx1_ASAP7_75t_R 90072 210060 N {CLK spare_c48_low D spare_c48_low SE spare_c48_low SI spare_c48_low}}
  {spare_c48_dff1 SDFHx1_ASAP7_75t_R 90072 209520 N {CLK spare_c48_low D spare_c48_low SE spare_c48_low SI spare_c48_low}}
  {spare_c48_icg ICGx1_ASAP7_75t_R 90558 210600 N {CLK spare_c48_low ENA spare_c48_low SE spare_c48_low}}
  {spare_c48_xor2 XOR2x1_ASAP7_75t_R 90396 210330 FS {A spare_c48_low B spare_c48_low}}
  {spare_c48_xnor2 XNOR2x1_ASAP7_75t_R 90126 209790 FS {A spare_c48_low B spare_c48_low}}
  {spare_c48_ao22 AO22x1_ASAP7_75t_R 90504 209250 FS {A1 spare_c48_low A2 spare_c48_low B1 spare_c48_low B2 spare_c48_low}}
  {spare_c48_aoi21 AOI21x1_ASAP7_75t_R 91422 210060 N {A1 spare_c48_high A2 spare_c48_high B spare_c48_high}}
  {spare_c48_oai21 OAI21x1_ASAP7_75t_R 90558 208980 N {A1 spare_c48_high A2 spare_c48_high B spare_c48_high}}
  {spare_c48_buf4 BUFx4_ASAP7_75t_R 90126 209250 FS {A spare_c48_high}}
  {spare_c48_inv4 INVx4_ASAP7_75t_R 90990 209250 FS {A spare_c48_high}}
  {spare_c48_nand2 NAND2x1_ASAP7_75t_R 90558 208710 FS {A spare_c48_high B spare_c48_high}}
  {spare_c48_nor2 NOR2x1_ASAP7_75t_R 90234 208980 N {A spare_c48_low B spare_c48_low}}
  {spare_c48_and2 AND2x2_ASAP7_75t_R 91530 210600 N {A spare_c48_high B spare_c48_high}}
  {spare_c48_or2 OR2x2_ASAP7_75t_R 90990 208980 N {A spare_c48_low B spare_c48_low}}
  {spare_c48_buf2 BUFx2_ASAP7_75t_R 91422 209520 N {A spare_c48_high}}
  {spare_c48_inv1 INVx1_ASAP7_75t_R 90234 210330 FS {A spare_c48_high}}
  {spare_c48_tiehi TIEHIx1_ASAP7_75t_R 91314 210330 FS {H spare_c48_high}}
  {spare_c48_tielo TIELOx1_ASAP7_75t_R 91854 210060 N {L spare_c48_low}}
  {spare_c49_dff0 SDFHx1_ASAP7_75t_R 116694 211950 FS {CLK spare_c49_low D spare_c49_low SE spare_c49_low SI spare_c49_low}}
  {spare_c49_dff1 SDFHx1_ASAP7_75t_R 118044 211950 FS {CLK spare_c49_low D spare_c49_low SE spare_c49_low SI spare_c49_low}}
  {spare_c49_icg ICGx1_ASAP7_75t_R 117774 212220 N {CLK spare_c49_low ENA spare_c49_low SE spare_c49_low}}
  {spare_c49_xor2 XOR2x1_ASAP7_75t_R 117504 212490 FS {A spare_c49_low B spare_c49_low}}
  {spare_c49_xnor2 XNOR2x1_ASAP7_75t_R 116532 211410 FS {A spare_c49_low B spare_c49_low}}
  {spare_c49_ao22 AO22x1_ASAP7_75t_R 116478 211680 N {A1 spare_c49_low A2 spare_c49_low B1 spare_c49_low B2 spare_c49_low}}
  {spare_c49_aoi21 AOI21x1_ASAP7_75t_R 116964 211140 N {A1 spare_c49_high A2 spare_c49_high B spare_c49_high}}
  {spare_c49_oai21 OAI21x1_ASAP7_75t_R 117990 211680 N {A1 spare_c49_high A2 spare_c49_high B spare_c49_high}}
  {spare_c49_buf4 BUFx4_ASAP7_75t_R 117504 212760 N {A spare_c49_high}}
  {spare_c49_inv4 INVx4_ASAP7_75t_R 117288 213030 FS {A spare_c49_high}}
  {spare_c49_nand2 NAND2x1_ASAP7_75t_R 118098 211410 FS {A spare_c49_high B spare_c49_high}}
  {spare_c49_nor2 NOR2x1_ASAP7_75t_R 118422 211680 N {A spare_c49_low B spare_c49_low}}
  {spare_c49_and2 AND2x2_ASAP7_75t_R 117882 212760 N {A spare_c49_high B spare_c49_high}}
  {spare_c49_or2 OR2x2_ASAP7_75t_R 118152 212490 FS {A spare_c49_low B spare_c49_low}}
  {spare_c49_buf2 BUFx2_ASAP7_75t_R 116424 211950 FS {A spare_c49_high}}
  {spare_c49_inv1 INVx1_ASAP7_75t_R 116802 211140 N {A spare_c49_high}}
  {spare_c49_tiehi TIEHIx1_ASAP7_75t_R 117612 213030 FS {H spare_c49_high}}
  {spare_c49_tielo TIELOx1_ASAP7_75t_R 116370 211410 FS {L spare_c49_low}}
  {spare_c50_dff0 SDFHx1_ASAP7_75t_L 148392 210330 FS {CLK spare_c50_low D spare_c50_low SE spare_c50_low SI spare_c50_low}}
  {spare_c50_dff1 SDFHx1_ASAP7_75t_L 148392 210060 N {CLK spare_c50_low D spare_c50_low SE spare_c50_low SI spare_c50_low}}
  {spare_c50_icg ICGx1_ASAP7_75t_L 148554 210600 N {CLK spare_c50_low ENA spare_c50_low SE spare_c50_low}}
  {spare_c50_xor2 XOR2x1_ASAP7_75t_L 148716 210870 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_xnor2 XNOR2x1_ASAP7_75t_L 148716 209790 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_ao22 AO22x1_ASAP7_75t_L 148824 211140 N {A1 spare_c50_low A2 spare_c50_low B1 spare_c50_low B2 spare_c50_low}}
  {spare_c50_aoi21 AOI21x1_ASAP7_75t_L 148824 209520 N {A1 spare_c50_high A2 spare_c50_high B spare_c50_high}}
  {spare_c50_oai21 OAI21x1_ASAP7_75t_L 149742 210330 FS {A1 spare_c50_high A2 spare_c50_high B spare_c50_high}}
  {spare_c50_buf4 BUFx4_ASAP7_75t_L 149364 210870 FS {A spare_c50_high}}
  {spare_c50_inv4 INVx4_ASAP7_75t_L 148392 210870 FS {A spare_c50_high}}
  {spare_c50_nand2 NAND2x1_ASAP7_75t_L 148392 209790 FS {A spare_c50_high B spare_c50_high}}
  {spare_c50_nor2 NOR2x1_ASAP7_75t_L 149364 209790 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_and2 AND2x2_ASAP7_75t_L 148878 211410 FS {A spare_c50_high B spare_c50_high}}
  {spare_c50_or2 OR2x2_ASAP7_75t_L 148878 209250 FS {A spare_c50_low B spare_c50_low}}
  {spare_c50_buf2 BUFx2_ASAP7_75t_L 149742 210060 N {A spare_c50_high}}
  {spare_c50_inv1 INVx1_ASAP7_75t_L 148392 210600 N {A spare_c50_high}}
  {spare_c50_tiehi TIEHIx1_ASAP7_75t_L 149256 209520 N {H spare_c50_high}}
  {spare_c50_tielo TIELOx1_ASAP7_75t_L 149850 210600 N {L spare_c50_low}}
  {spare_c51_dff0 SDFHx1_ASAP7_75t_R 174852 210330 FS {CLK spare_c51_low D spare_c51_low SE spare_c51_low SI spare_c51_low}}
  {spare_c51_dff1 SDFHx1_ASAP7_75t_R 174852 210600 N {CLK spare_c51_low D spare_c51_low SE spare_c51_low SI spare_c51_low}}
  {spare_c51_icg ICGx1_ASAP7_75t_R 175068 210060 N {CLK spare_c51_low ENA spare_c51_low SE spare_c51_low}}
  {spare_c51_xor2 XOR2x1_ASAP7_75t_R 175230 210870 FS {A spare_c51_low B spare_c51_low}}
  {spare_c51_xnor2 XNOR2x1_ASAP7_75t_R 175230 209790 FS {A spare_c51_low B spare_c51_low}}
  {spare_c51_ao22 AO22x1_ASAP7_75t_R 175284 211140 N {A1 spare_c51_low A2 spare_c51_low B1 spare_c51_low B2 spare_c51_low}}
  {spare_c51_aoi21 AOI21x1_ASAP7_75t_R 175338 209520 N {A1 spare_c51_high A2 spare_c51_high B spare_c51_high}}
  {spare_c51_oai21 OAI21x1_ASAP7_75t_R 176202 210330 FS {A1 spare_c51_high A2 spare_c51_high B spare_c51_high}}
  {spare_c51_buf4 BUFx4_ASAP7_75t_R 174474 210330 FS {A spare_c51_high}}
  {spare_c51_inv4 INVx4_ASAP7_75t_R 174744 210060 N {A spare_c51_high}}
  {spare_c51_nand2 NAND2x1_ASAP7_75t_R 176040 210060 N {A spare_c51_high B spare_c51_high}}
  {spare_c51_nor2 NOR2x1_ASAP7_75t_R 174906 210870 FS {A spare_c51_low B spare_c51_low}}
  {spare_c51_and2 AND2x2_ASAP7_75t_R 174906 209790 FS {A spare_c51_high B spare_c51_high}}
  {spare_c51_or2 OR2x2_ASAP7_75t_R 175878 210870 FS {A spare_c51_low B spare_c51_low}}
  {spare_c51_buf2 BUFx2_ASAP7_75t_R 175878 209790 FS {A spare_c51_high}}
  {spare_c51_inv1 INVx1_ASAP7_75t_R 174690 210600 N {A spare_c51_high}}
  {spare_c51_tiehi TIEHIx1_ASAP7_75t_R 176202 210600 N {H spare_c51_high}}
  {spare_c51_tielo TIELOx1_ASAP7_75t_R 175446 211410 FS {L spare_c51_low}}
  {spare_c52_dff0 SDFHx1_ASAP7_75t_R 206874 210330 FS {CLK spare_c52_low D spare_c52_low SE spare_c52_low SI spare_c52_low}}
  {spare_c52_dff1 SDFHx1_ASAP7_75t_R 206874 209790 FS {CLK spare_c52_low D spare_c52_low SE spare_c52_low SI spare_c52_low}}
  {spare_c52_icg ICGx1_ASAP7_75t_R 206820 209520 N {CLK spare_c52_low ENA spare_c52_low SE spare_c52_low}}
  {spare_c52_xor2 XOR2x1_ASAP7_75t_R 206766 210060 N {A spare_c52_low B spare_c52_low}}
  {spare_c52_xnor2 XNOR2x1_ASAP7_75t_R 206982 210870 FS {A spare_c52_low B spare_c52_low}}
  {spare_c52_ao22 AO22x1_ASAP7_75t_R 208224 210330 FS {A1 spare_c52_low A2 spare_c52_low B1 spare_c52_low B2 spare_c52_low}}
  {spare_c52_aoi21 AOI21x1_ASAP7_75t_R 207306 211410 FS {A1 spare_c52_high A2 spare_c52_high B spare_c52_high}}
  {spare_c52_oai21 OAI21x1_ASAP7_75t_R 207900 210870 FS {A1 spare_c52_high A2 spare_c52_high B spare_c52_high}}
  {spare_c52_buf4 BUFx4_ASAP7_75t_R 206874 210600 N {A spare_c52_high}}
  {spare_c52_inv4 INVx4_ASAP7_75t_R 207360 209250 FS {A spare_c52_high}}
  {spare_c52_nand2 NAND2x1_ASAP7_75t_R 206982 211140 N {A spare_c52_high B spare_c52_high}}
  {spare_c52_nor2 NOR2x1_ASAP7_75t_R 208710 210330 FS {A spare_c52_low B spare_c52_low}}
  {spare_c52_and2 AND2x2_ASAP7_75t_R 207360 211680 N {A spare_c52_high B spare_c52_high}}
  {spare_c52_or2 OR2x2_ASAP7_75t_R 207036 209250 FS {A spare_c52_low B spare_c52_low}}
  {spare_c52_buf2 BUFx2_ASAP7_75t_R 206712 210870 FS {A spare_c52_high}}
  {spare_c52_inv1 INVx1_ASAP7_75t_R 207684 209250 FS {A spare_c52_high}}
  {spare_c52_tiehi TIEHIx1_ASAP7_75t_R 206712 209790 FS {H spare_c52_high}}
  {spare_c52_tielo TIELOx1_ASAP7_75t_R 207738 211410 FS {L spare_c52_low}}
  {spare_c53_dff0 SDFHx1_ASAP7_75t_R 232956 210330 FS {CLK spare_c53_low D spare_c53_low SE spare_c53_low SI spare_c53_low}}
  {spare_c53_dff1 SDFHx1_ASAP7_75t_R 232956 210600 N {CLK spare_c53_low D spare_c53_low SE spare_c53_low SI spare_c53_low}}
  {spare_c53_icg ICGx1_ASAP7_75t_R 233172 210060 N {CLK spare_c53_low ENA spare_c53_low SE spare_c53_low}}
  {spare_c53_xor2 XOR2x1_ASAP7_75t_R 233280 210870 FS {A spare_c53_low B spare_c53_low}}
  {spare_c53_xnor2 XNOR2x1_ASAP7_75t_R 233280 209790 FS {A spare_c53_low B spare_c53_low}}
  {spare_c53_ao22 AO22x1_ASAP7_75t_R 233388 211140 N {A1 spare_c53_low A2 spare_c53_low B1 spare_c53_low B2 spare_c53_low}}
  {spare_c53_aoi21 AOI21x1_ASAP7_75t_R 233442 209520 N {A1 spare_c53_high A2 spare_c53_high B spare_c53_high}}
  {spare_c53_oai21 OAI21x1_ASAP7_75t_R 234306 210330 FS {A1 spare_c53_high A2 spare_c53_high B spare_c53_high}}
  {spare_c53_buf4 BUFx4_ASAP7_75t_R 232578 210330 FS {A spare_c53_high}}
  {spare_c53_inv4 INVx4_ASAP7_75t_R 232848 210060 N {A spare_c53_high}}
  {spare_c53_nand2 NAND2x1_ASAP7_75t_R 234144 210060 N {A spare_c53_high B spare_c53_high}}
  {spare_c53_nor2 NOR2x1_ASAP7_75t_R 233928 210870 FS {A spare_c53_low B spare_c53_low}}
  {spare_c53_and2 AND2x2_ASAP7_75t_R 233928 209790 FS {A spare_c53_high B spare_c53_high}}
  {spare_c53_or2 OR2x2_ASAP7_75t_R 232956 210870 FS {A spare_c53_low B spare_c53_low}}
  {spare_c53_buf2 BUFx2_ASAP7_75t_R 233010 209790 FS {A spare_c53_high}}
  {spare_c53_inv1 INVx1_ASAP7_75t_R 232794 210600 N {A spare_c53_high}}
  {spare_c53_tiehi TIEHIx1_ASAP7_75t_R 234306 210600 N {H spare_c53_high}}
  {spare_c53_tielo TIELOx1_ASAP7_75t_R 233280 209520 N {L spare_c53_low}}
  {spare_c54_dff0 SDFHx1_ASAP7_75t_R 14958 225180 N {CLK spare_c54_low D spare_c54_low SE spare_c54_low SI spare_c54_low}}
  {spare_c54_dff1 SDFHx1_ASAP7_75t_R 14958 224910 FS {CLK spare_c54_low D spare_c54_low SE spare_c54_low SI spare_c54_low}}
  {spare_c54_icg ICGx1_ASAP7_75t_R 15120 224640 N {CLK spare_c54_low ENA spare_c54_low SE spare_c54_low}}
  {spare_c54_xor2 XOR2x1_ASAP7_75t_R 15336 224370 FS {A spare_c54_low B spare_c54_low}}
  {spare_c54_xnor2 XNOR2x1_ASAP7_75t_R 14310 225180 N {A spare_c54_low B spare_c54_low}}
  {spare_c54_ao22 AO22x1_ASAP7_75t_R 16308 225180 N {A1 spare_c54_low A2 spare_c54_low B1 spare_c54_low B2 spare_c54_low}}
  {spare_c54_aoi21 AOI21x1_ASAP7_75t_R 15444 224100 N {A1 spare_c54_high A2 spare_c54_high B spare_c54_high}}
  {spare_c54_oai21 OAI21x1_ASAP7_75t_R 16308 224910 FS {A1 spare_c54_high A2 spare_c54_high B spare_c54_high}}
  {spare_c54_buf4 BUFx4_ASAP7_75t_R 14580 224910 FS {A spare_c54_high}}
  {spare_c54_inv4 INVx4_ASAP7_75t_R 14796 224640 N {A spare_c54_high}}
  {spare_c54_nand2 NAND2x1_ASAP7_75t_R 16092 224640 N {A spare_c54_high B spare_c54_high}}
  {spare_c54_nor2 NOR2x1_ASAP7_75t_R 15012 224370 FS {A spare_c54_low B spare_c54_low}}
  {spare_c54_and2 AND2x2_ASAP7_75t_R 15984 224370 FS {A spare_c54_high B spare_c54_high}}
  {spare_c54_or2 OR2x2_ASAP7_75t_R 15444 223830 FS {A spare_c54_low B spare_c54_low}}
  {spare_c54_buf2 BUFx2_ASAP7_75t_R 15174 224100 N {A spare_c54_high}}
  {spare_c54_inv1 INVx1_ASAP7_75t_R 14148 225180 N {A spare_c54_high}}
  {spare_c54_tiehi TIEHIx1_ASAP7_75t_R 15876 224100 N {H spare_c54_high}}
  {spare_c54_tielo TIELOx1_ASAP7_75t_R 14418 224910 FS {L spare_c54_low}}
  {spare_c55_dff0 SDFHx1_ASAP7_75t_R 44496 225180 N {CLK spare_c55_low D spare_c55_low SE spare_c55_low SI spare_c55_low}}
  {spare_c55_dff1 SDFHx1_ASAP7_75t_R 43848 224640 N {CLK spare_c55_low D spare_c55_low SE spare_c55_low SI spare_c55_low}}
  {spare_c55_icg ICGx1_ASAP7_75t_R 43578 224910 FS {CLK spare_c55_low ENA spare_c55_low SE spare_c55_low}}
  {spare_c55_xor2 XOR2x1_ASAP7_75t_R 45900 224640 N {A spare_c55_low B spare_c55_low}}
  {spare_c55_xnor2 XNOR2x1_ASAP7_75t_R 44334 223830 FS {A spare_c55_low B spare_c55_low}}
  {spare_c55_ao22 AO22x1_ASAP7_75t_R 45198 224370 FS {A1 spare_c55_low A2 spare_c55_low B1 spare_c55_low B2 spare_c55_low}}
  {spare_c55_aoi21 AOI21x1_ASAP7_75t_R 44604 224370 FS {A1 spare_c55_high A2 spare_c55_high B spare_c55_high}}
  {spare_c55_oai21 OAI21x1_ASAP7_75t_R 43254 225180 N {A1 spare_c55_high A2 spare_c55_high B spare_c55_high}}
  {spare_c55_buf4 BUFx4_ASAP7_75t_R 45900 224370 FS {A spare_c55_high}}
  {spare_c55_inv4 INVx4_ASAP7_75t_R 45036 223290 FS {A spare_c55_high}}
  {spare_c55_nand2 NAND2x1_ASAP7_75t_R 43254 224910 FS {A spare_c55_high B spare_c55_high}}
  {spare_c55_nor2 NOR2x1_ASAP7_75t_R 43524 224640 N {A spare_c55_low B spare_c55_low}}
  {spare_c55_and2 AND2x2_ASAP7_75t_R 43686 224370 FS {A spare_c55_high B spare_c55_high}}
  {spare_c55_or2 OR2x2_ASAP7_75t_R 46278 224370 FS {A spare_c55_low B spare_c55_low}}
  {spare_c55_buf2 BUFx2_ASAP7_75t_R 45036 223020 N {A spare_c55_high}}
  {spare_c55_inv1 INVx1_ASAP7_75t_R 46170 225180 N {A spare_c55_high}}
  {spare_c55_tiehi TIEHIx1_ASAP7_75t_R 46602 225180 N {H spare_c55_high}}
  {spare_c55_tielo TIELOx1_ASAP7_75t_R 44658 223560 N {L spare_c55_low}}
  {spare_c56_dff0 SDFHx1_ASAP7_75t_L 73602 225180 N {CLK spare_c56_low D spare_c56_low SE spare_c56_low SI spare_c56_low}}
  {spare_c56_dff1 SDFHx1_ASAP7_75t_L 71280 225180 N {CLK spare_c56_low D spare_c56_low SE spare_c56_low SI spare_c56_low}}
  {spare_c56_icg ICGx1_ASAP7_75t_L 74952 225180 N {CLK spare_c56_low ENA spare_c56_low SE spare_c56_low}}
  {spare_c56_xor2 XOR2x1_ASAP7_75t_L 74196 224100 N {A spare_c56_low B spare_c56_low}}
  {spare_c56_xnor2 XNOR2x1_ASAP7_75t_L 73980 223560 N {A spare_c56_low B spare_c56_low}}
  {spare_c56_ao22 AO22x1_ASAP7_75t_L 76032 225180 N {A1 spare_c56_low A2 spare_c56_low B1 spare_c56_low B2 spare_c56_low}}
  {spare_c56_aoi21 AOI21x1_ASAP7_75t_L 74844 223830 FS {A1 spare_c56_high A2 spare_c56_high B spare_c56_high}}
  {spare_c56_oai21 OAI21x1_ASAP7_75t_L 73764 223290 FS {A1 spare_c56_high A2 spare_c56_high B spare_c56_high}}
  {spare_c56_buf4 BUFx4_ASAP7_75t_L 72522 224640 N {A spare_c56_high}}
  {spare_c56_inv4 INVx4_ASAP7_75t_L 73170 223830 FS {A spare_c56_high}}
  {spare_c56_nand2 NAND2x1_ASAP7_75t_L 76518 225180 N {A spare_c56_high B spare_c56_high}}
  {spare_c56_nor2 NOR2x1_ASAP7_75t_L 74412 223020 N {A spare_c56_low B spare_c56_low}}
  {spare_c56_and2 AND2x2_ASAP7_75t_L 76032 224640 N {A spare_c56_high B spare_c56_high}}
  {spare_c56_or2 OR2x2_ASAP7_75t_L 72846 223830 FS {A spare_c56_low B spare_c56_low}}
  {spare_c56_buf2 BUFx2_ASAP7_75t_L 72090 224910 FS {A spare_c56_high}}
  {spare_c56_inv1 INVx1_ASAP7_75t_L 74250 224640 N {A spare_c56_high}}
  {spare_c56_tiehi TIEHIx1_ASAP7_75t_L 74844 224640 N {H spare_c56_high}}
  {spare_c56_tielo TIELOx1_ASAP7_75t_L 74844 224370 FS {L spare_c56_low}}
  {spare_c57_dff0 SDFHx1_ASAP7_75t_R 101790 224370 FS {CLK spare_c57_low D spare_c57_low SE spare_c57_low SI spare_c57_low}}
  {spare_c57_dff1 SDFHx1_ASAP7_75t_R 102762 221940 N {CLK spare_c57_low D spare_c57_low SE spare_c57_low SI spare_c57_low}}
  {spare_c57_icg ICGx1_ASAP7_75t_R 102222 224910 FS {CLK spare_c57_low ENA spare_c57_low SE spare_c57_low}}
  {spare_c57_xor2 XOR2x1_ASAP7_75t_R 101520 224100 N {A spare_c57_low B spare_c57_low}}
  {spare_c57_xnor2 XNOR2x1_ASAP7_75t_R 101142 224370 FS {A spare_c57_low B spare_c57_low}}
  {spare_c57_ao22 AO22x1_ASAP7_75t_R 102492 223560 N {A1 spare_c57_low A2 spare_c57_low B1 spare_c57_low B2 spare_c57_low}}
  {spare_c57_aoi21 AOI21x1_ASAP7_75t_R 102276 223290 FS {A1 spare_c57_high A2 spare_c57_high B spare_c57_high}}
  {spare_c57_oai21 OAI21x1_ASAP7_75t_R 101844 223290 FS {A1 spare_c57_high A2 spare_c57_high B spare_c57_high}}
  {spare_c57_buf4 BUFx4_ASAP7_75t_R 102978 223560 N {A spare_c57_high}}
  {spare_c57_inv4 INVx4_ASAP7_75t_R 103626 224370 FS {A spare_c57_high}}
  {spare_c57_nand2 NAND2x1_ASAP7_75t_R 101196 224100 N {A spare_c57_high B spare_c57_high}}
  {spare_c57_nor2 NOR2x1_ASAP7_75t_R 103626 224100 N {A spare_c57_low B spare_c57_low}}
  {spare_c57_and2 AND2x2_ASAP7_75t_R 103896 224640 N {A spare_c57_high B spare_c57_high}}
  {spare_c57_or2 OR2x2_ASAP7_75t_R 103140 223290 FS {A spare_c57_low B spare_c57_low}}
  {spare_c57_buf2 BUFx2_ASAP7_75t_R 102330 223020 N {A spare_c57_high}}
  {spare_c57_inv1 INVx1_ASAP7_75t_R 102330 224640 N {A spare_c57_high}}
  {spare_c57_tiehi TIEHIx1_ASAP7_75t_R 102600 223830 FS {H spare_c57_high}}
  {spare_c57_tielo TIELOx1_ASAP7_75t_R 103086 224640 N {L spare_c57_low}}
  {spare_c58_dff0 SDFHx1_ASAP7_75t_R 131220 225180 N {CLK spare_c58_low D spare_c58_low SE spare_c58_low SI spare_c58_low}}
  {spare_c58_dff1 SDFHx1_ASAP7_75t_R 130356 223020 N {CLK spare_c58_low D spare_c58_low SE spare_c58_low SI spare_c58_low}}
  {spare_c58_icg ICGx1_ASAP7_75t_R 132678 224910 FS {CLK spare_c58_low ENA spare_c58_low SE spare_c58_low}}
  {spare_c58_xor2 XOR2x1_ASAP7_75t_R 130950 223830 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_xnor2 XNOR2x1_ASAP7_75t_R 131706 223290 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_ao22 AO22x1_ASAP7_75t_R 130734 225180 N {A1 spare_c58_low A2 spare_c58_low B1 spare_c58_low B2 spare_c58_low}}
  {spare_c58_aoi21 AOI21x1_ASAP7_75t_R 132570 225180 N {A1 spare_c58_high A2 spare_c58_high B spare_c58_high}}
  {spare_c58_oai21 OAI21x1_ASAP7_75t_R 130896 224100 N {A1 spare_c58_high A2 spare_c58_high B spare_c58_high}}
  {spare_c58_buf4 BUFx4_ASAP7_75t_R 130950 224370 FS {A spare_c58_high}}
  {spare_c58_inv4 INVx4_ASAP7_75t_R 134514 225180 N {A spare_c58_high}}
  {spare_c58_nand2 NAND2x1_ASAP7_75t_R 132894 223560 N {A spare_c58_high B spare_c58_high}}
  {spare_c58_nor2 NOR2x1_ASAP7_75t_R 131328 222750 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_and2 AND2x2_ASAP7_75t_R 134028 224640 N {A spare_c58_high B spare_c58_high}}
  {spare_c58_or2 OR2x2_ASAP7_75t_R 133866 224370 FS {A spare_c58_low B spare_c58_low}}
  {spare_c58_buf2 BUFx2_ASAP7_75t_R 132246 224370 FS {A spare_c58_high}}
  {spare_c58_inv1 INVx1_ASAP7_75t_R 133002 225180 N {A spare_c58_high}}
  {spare_c58_tiehi TIEHIx1_ASAP7_75t_R 130842 224910 FS {H spare_c58_high}}
  {spare_c58_tielo TIELOx1_ASAP7_75t_R 130788 223830 FS {L spare_c58_low}}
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
  {spare_c62_xnor2 XNOR2x1_ASAP7_75t_R 247104 224100 N {A spare_c62_low B spare_c62_low}}
  {spare_c62_ao22 AO22x1_ASAP7_75t_R 246240 224910 FS {A1 spare_c62_low A2 spare_c62_low B1 spare_c62_low B2 spare_c62_low}}
  {spare_c62_aoi21 AOI21x1_ASAP7_75t_R 246456 224640 N {A1 spare_c62_high A2 spare_c62_high B spare_c62_high}}
  {spare_c62_oai21 OAI21x1_ASAP7_75t_R 246672 224370 FS {A1 spare_c62_high A2 spare_c62_high B spare_c62_high}}
  {spare_c62_buf4 BUFx4_ASAP7_75t_R 246348 225180 N {A spare_c62_high}}
  {spare_c62_inv4 INVx4_ASAP7_75t_R 247752 224370 FS {A spare_c62_high}}
  {spare_c62_nand2 NAND2x1_ASAP7_75t_R 247212 223830 FS {A spare_c62_high B spare_c62_high}}
  {spare_c62_nor2 NOR2x1_ASAP7_75t_R 245754 225180 N {A spare_c62_low B spare_c62_low}}
  {spare_c62_and2 AND2x2_ASAP7_75t_R 246780 224100 N {A spare_c62_high B spare_c62_high}}
  {spare_c62_or2 OR2x2_ASAP7_75t_R 245916 224910 FS {A spare_c62_low B spare_c62_low}}
  {spare_c62_buf2 BUFx2_ASAP7_75t_R 247752 224100 N {A spare_c62_high}}
  {spare_c62_inv1 INVx1_ASAP7_75t_R 247860 224640 N {A spare_c62_high}}
  {spare_c62_tiehi TIEHIx1_ASAP7_75t_R 247536 223830 FS {H spare_c62_high}}
  {spare_c62_tielo TIELOx1_ASAP7_75t_R 246294 224640 N {L spare_c62_low}}
  {spare_c63_dff0 SDFHx1_ASAP7_75t_R 112428 197370 FS {CLK spare_c63_low D spare_c63_low SE spare_c63_low SI spare_c63_low}}
  {spare_c63_dff1 SDFHx1_ASAP7_75t_R 112320 195210 FS {CLK spare_c63_low D spare_c63_low SE spare_c63_low SI spare_c63_low}}
  {spare_c63_icg ICGx1_ASAP7_75t_R 113562 198720 N {CLK spare_c63_low ENA spare_c63_low SE spare_c63_low}}
  {spare_c63_xor2 XOR2x1_ASAP7_75t_R 114318 196560 N {A spare_c63_low B spare_c63_low}}
  {spare_c63_xnor2 XNOR2x1_ASAP7_75t_R 112428 199530 FS {A spare_c63_low B spare_c63_low}}
  {spare_c63_ao22 AO22x1_ASAP7_75t_R 112428 196290 FS {A1 spare_c63_low A2 spare_c63_low B1 spare_c63_low B2 spare_c63_low}}
  {spare_c63_aoi21 AOI21x1_ASAP7_75t_R 113616 197640 N {A1 spare_c63_high A2 spare_c63_high B spare_c63_high}}
  {spare_c63_oai21 OAI21x1_ASAP7_75t_R 113292 198450 FS {A1 spare_c63_high A2 spare_c63_high B spare_c63_high}}
  {spare_c63_buf4 BUFx4_ASAP7_75t_R 112968 198990 FS {A spare_c63_high}}
  {spare_c63_inv4 INVx4_ASAP7_75t_R 112644 196560 N {A spare_c63_high}}
  {spare_c63_nand2 NAND2x1_ASAP7_75t_R 114318 197910 FS {A spare_c63_high B spare_c63_high}}
  {spare_c63_nor2 NOR2x1_ASAP7_75t_R 114858 197370 FS {A spare_c63_low B spare_c63_low}}
  {spare_c63_and2 AND2x2_ASAP7_75t_R 114426 196830 FS {A spare_c63_high B spare_c63_high}}
  {spare_c63_or2 OR2x2_ASAP7_75t_R 114750 197100 N {A spare_c63_low B spare_c63_low}}
  {spare_c63_buf2 BUFx2_ASAP7_75t_R 113292 199260 N {A spare_c63_high}}
  {spare_c63_inv1 INVx1_ASAP7_75t_R 113454 197910 FS {A spare_c63_high}}
  {spare_c63_tiehi TIEHIx1_ASAP7_75t_R 113508 198180 N {H spare_c63_high}}
  {spare_c63_tielo TIELOx1_ASAP7_75t_R 112212 196560 N {L spare_c63_low}}
  {spare_c64_dff0 SDFHx1_ASAP7_75t_R 18198 210870 FS {CLK spare_c64_low D spare_c64_low SE spare_c64_low SI spare_c64_low}}
  {spare_c64_dff1 SDFHx1_ASAP7_75t_R 17442 211140 N {CLK spare_c64_low D spare_c64_low SE spare_c64_low SI spare_c64_low}}
  {spare_c64_icg ICGx1_ASAP7_75t_R 17064 210870 FS {CLK spare_c64_low ENA spare_c64_low SE spare_c64_low}}
  {spare_c64_xor2 XOR2x1_ASAP7_75t_R 18414 210600 N {A spare_c64_low B spare_c64_low}}
  {spare_c64_xnor2 XNOR2x1_ASAP7_75t_R 19548 210870 FS {A spare_c64_low B spare_c64_low}}
  {spare_c64_ao22 AO22x1_ASAP7_75t_R 19332 210330 FS {A1 spare_c64_low A2 spare_c64_low B1 spare_c64_low B2 spare_c64_low}}
  {spare_c64_aoi21 AOI21x1_ASAP7_75t_R 18846 209790 FS {A1 spare_c64_high A2 spare_c64_high B spare_c64_high}}
  {spare_c64_oai21 OAI21x1_ASAP7_75t_R 18900 209520 N {A1 spare_c64_high A2 spare_c64_high B spare_c64_high}}
  {spare_c64_buf4 BUFx4_ASAP7_75t_R 17658 210600 N {A spare_c64_high}}
  {spare_c64_inv4 INVx4_ASAP7_75t_R 20358 210870 FS {A spare_c64_high}}
  {spare_c64_nand2 NAND2x1_ASAP7_75t_R 17604 210330 FS {A spare_c64_high B spare_c64_high}}
  {spare_c64_nor2 NOR2x1_ASAP7_75t_R 19818 210330 FS {A spare_c64_low B spare_c64_low}}
  {spare_c64_and2 AND2x2_ASAP7_75t_R 19278 209790 FS {A spare_c64_high B spare_c64_high}}
  {spare_c64_or2 OR2x2_ASAP7_75t_R 18090 211950 FS {A spare_c64_low B spare_c64_low}}
  {spare_c64_buf2 BUFx2_ASAP7_75t_R 18414 211410 FS {A spare_c64_high}}
  {spare_c64_inv1 INVx1_ASAP7_75t_R 18252 210600 N {A spare_c64_high}}
  {spare_c64_tiehi TIEHIx1_ASAP7_75t_R 19062 210060 N {H spare_c64_high}}
  {spare_c64_tielo TIELOx1_ASAP7_75t_R 18684 212220 N {L spare_c64_low}}
}
