// Beat data of a write: serial number in word 0, its line in word 1
function [255:0] tb_encode;
    input integer serial;
    input integer beat;
    input integer partition;
    input integer line;
    integer k;
    reg [31:0] word;
    begin
        tb_encode[31:0] = serial;
        tb_encode[63:32] = {15'h5A3C, beat[0], 1'b0, partition[1:0], line[12:0]};
        for (k = 2; k < 8; k = k + 1) begin
            word = serial * 32'h9E3779B1 + k * 32'h00019D93 + beat * 32'h00C0FFEE + line * 32'h00000101 + partition * 32'h10000000;
            tb_encode[k * 32 +: 32] = word;
        end
    end
endfunction
