# SPARE GROUP
# Two rows of cells, each pair of rows one group. The flops are scan flops of
# the design's type; gates and ties are RVT, the Vt of taps and fill.
set spare_rows {
  {SDFHx1 sdff 2 BUFx2 buf 2 TIELOx1 tielo 1 TIEHIx1 tiehi 1 AO22x1 ao22 1 AOI22x1 aoi22 1 OAI22x1 oai22 1}
  {INVx1 inv 4 NAND2x1 nand2 2 NOR2x1 nor2 2 NAND3x1 nand3 1 NOR3x1 nor3 1 AND2x2 and2 2 OR2x2 or2 2 AND4x1 and4 2}
}
