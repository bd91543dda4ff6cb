// bit 50 of word 2a5 in bank 5 reads zero, in the upper half that only a 1,024-word bank has
`define STUCK_BANK 5
`define STUCK_ADDRESS 10'h2a5
`define STUCK_BIT 50
`define STUCK_VALUE 1'b0
