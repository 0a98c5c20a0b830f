// PLANTED RAM FAULTS
localparam int FAULT_STUCK0 = 1;
localparam int FAULT_STUCK1 = 2;
localparam int FAULT_RISE = 3;
localparam int FAULT_FALL = 4;
localparam int FAULT_DECODER = 5;
localparam int FAULT_COUPLING = 6;

typedef struct {
  int kind;
  int ram;
  int address;
  int other;        // decoder: the higher address on the same word; coupling: the victim word
  int bit_index;
  int first_address;
  int first_bit;
} planted_fault_t;

// A planted run is named by +fault and plants one or two faults, each in one cell of one RAM. The first failing
// compare follows from March C- with the solid background first:
// - stuck0 and rise hold the cell at 0, so the r1 of M2 at its address fails;
// - stuck1 fails the r0 of M1 at its address;
// - fall keeps a 1 that the cell held (from the random start or from M1), so the r0 of M1 or M3 fails there;
// - decoder makes two addresses one word, so the w1 of M1 at the lower shows at the r0 of M1 at the higher,
//   in every bit;
// - coupling sets the victim bit when the aggressor bit rises. The victim is the word below, so M1 and M2 mask
//   it and the r0 of M3 (down) fails at the victim;
// - two plants stuck1 and rise together, so BIST_FIRST names RAM 2, the lower-numbered, though RAM 11 fails first.
// RAM 6 is the bank in the north-east corner and RAM 11 the coefficient RAM in the south-east corner, the two RAMs
// farthest from the controller. Bits 57 and 60 are in the capture flops that the self-test adds to a bank.
function automatic bit planted_fault(input string name, input int index, output planted_fault_t fault);
  fault = '{0, -1, 0, 0, 0, 0, 0};
  if (index == 0) begin
    case (name)
      "stuck0":   fault = '{FAULT_STUCK0, 6, 183, 183, 60, 183, 60};
      "stuck1":   fault = '{FAULT_STUCK1, 11, 496, 496, 17, 496, 17};
      "rise":     fault = '{FAULT_RISE, 2, 162, 162, 33, 162, 33};
      "fall":     fault = '{FAULT_FALL, 4, 348, 348, 57, 348, 57};
      "decoder":  fault = '{FAULT_DECODER, 9, 69, 457, 0, 457, 0};
      "coupling": fault = '{FAULT_COUPLING, 10, 257, 256, 7, 256, 7};
      "two":      fault = '{FAULT_STUCK1, 11, 496, 496, 17, 496, 17};
      default:    return 1'b0;
    endcase
    return 1'b1;
  end
  if (index == 1 && name == "two") begin
    fault = '{FAULT_RISE, 2, 162, 162, 33, 162, 33};
    return 1'b1;
  end
  return 1'b0;
endfunction
