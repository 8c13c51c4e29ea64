// Expected ID register

`ifndef FAUJASITE_ID_SVH
`define FAUJASITE_ID_SVH

// ID[31:16] 0xFA05, ID[15:8] revision 2, ID[7:0] LANES (2)
`define FAUJASITE_ID 32'hFA05_0202

`endif
