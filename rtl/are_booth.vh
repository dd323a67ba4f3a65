// Radix-4 Booth encoding shared by the multiplier units
// Each unit includes this inside its module body, so the file has no include guard.

// Booth digit {negative, double, single} of three multiplier bits
function automatic [2:0] booth_digit;
    input [2:0] bits;
    begin
        booth_digit[2] = bits[2];
        booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        booth_digit[0] = bits[1] ^ bits[0];
    end
endfunction

// Booth digits of a 16-bit signed value, digit i in bits 3i + 2 .. 3i
function automatic [23:0] booth_digits;
    input [15:0] value;
    integer i;
    reg [16:0] padded;
    begin
        padded = {value, 1'b0};
        for (i = 0; i < 8; i = i + 1) begin
            booth_digits[3 * i +: 3] = booth_digit(padded[2 * i +: 3]);
        end
    end
endfunction
