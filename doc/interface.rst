================================
kiln-rmd interface
================================

1 Ports
=======

The ports of kiln_rmd are listed in the following table. Every port is
synchronous to the clock named in the last column, except the resets and
pwr_mip_iso_n, which are asynchronous.

==================  =====  ======  ==========================================  =========
Port                Dir    Width   Function                                    Clock
==================  =====  ======  ==========================================  =========
clk                 in     1       Core clock, 1.0 GHz                         
rst_n               in     1       Core reset, active low                      async
reg_clk             in     1       Register port clock, 100 MHz                
reg_rst_n           in     1       Register port reset, active low             async
src_valid           in     1       Sample stream beat valid                    clk
src_ready           out    1       Sample stream beat accepted                 clk
src_type            in     2       0 source, 1 top line, 2 left column,        clk
                                   3 block command
src_data            in     160     Sixteen samples, or a block command         clk
cand_valid          out    1       Candidate record valid                      clk
cand_ready          in     1       Candidate record accepted                   clk
cand_data           out    64      Candidate record                            clk
reg_req             in     1       Register request                            reg_clk
reg_we              in     1       1 write, 0 read                             reg_clk
reg_addr            in     4       Register index                              reg_clk
reg_wdata           in     32      Write data                                  reg_clk
reg_ack             out    1       Register acknowledge                        reg_clk
reg_rdata           out    32      Read data, valid while reg_ack is high      reg_clk
pwr_mip_iso_n       in     1       0 isolates kiln_mip                         async
scan_en             in     1       Scan shift enable                           
scan_in             in     17      Scan chain inputs, 0 to 15 on clk, 16 on    
                                   reg_clk
scan_out            out    17      Scan chain outputs                          
==================  =====  ======  ==========================================  =========

Both streams transfer a beat in a cycle where valid and ready are both high.
A source that raises valid holds the beat until it is accepted.

2 Candidate record
==================

The fields of cand_data are listed below.

=========  =========  ==================================================
Bits       Field      Meaning
=========  =========  ==================================================
7:0        tag        Tag of the block command
9:8        rank       0 best, 1, 2
10         valid      The entry holds a mode
11         matrix     1 for a matrix mode
18:12      mode       Regular mode 0 to 66, or matrix mode k
19         reserved   0
47:20      cost       Cost of section 3.6 of the specification
49:48      size       Block size code of the command
53:50      x4         Block column of the command
57:54      y4         Block row of the command
63:58      reserved   0
=========  =========  ==================================================

3 Registers
===========

The registers are addressed by reg_addr. Reads of unlisted addresses return
0 and writes to them have no effect.

=======  ==============  ======  =========  =======================================================
Index    Name            Access  Reset      Fields
=======  ==============  ======  =========  =======================================================
0        ID              R       0x4b524d01 Fixed identification value
1        CONTROL         RW      0          [0] MATRIX_EN, [1] WEIGHTS_READY
2        STATUS          R/W1C   0x1        [0] WEIGHTS_LOST (write 1 clears), [1] MIP_ISOLATED,
                                            [2] MIP_RESET, [3] WRITE_BUFFER_FULL
3        LAMBDA          RW      16         [7:0] cost weight of the mode-bit estimate
4        WEIGHT_ADDR     RW      0          [7:0] word address; a write also resets the part count
5        WEIGHT_DATA     W       -          32-bit part of the word being assembled; reads 0
6        BLOCKS          R       0          [31:0] blocks whose three records have been sent
=======  ==============  ======  =========  =======================================================

CONTROL.WEIGHTS_READY reads as the effective value: a write of 1 is ignored
while WEIGHTS_LOST is set or kiln_mip is in reset, and the bit is cleared
while kiln_mip is in reset. MIP_ISOLATED is the synchronized state of
pwr_mip_iso_n (1 when low). MIP_RESET is 1 while kiln_mip is held in reset.
WEIGHT_ADDR reads the address of the next word to be written. A word whose
address is 192 or above is dropped.
