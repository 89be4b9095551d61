// ============================================================================
// cone_pairs.vh
// Booth digit words of W^512 from both decodes
// ============================================================================

// Booth digits of +23170 and -23170, each in two forms
localparam [26:0] PLUS_A  = 27'h02adc0e;
localparam [26:0] PLUS_B  = 27'h02adc02;
localparam [26:0] MINUS_A = 27'h4b89526;
localparam [26:0] MINUS_B = 27'h4b8952a;

// {w_re, w_im} of W^512 in quadrant q, at bits 54 q and up: the original
// decode gives PAIR_ORIG and the mirrored decode of the mutant PAIR_MUT
localparam [4*54-1:0] PAIR_ORIG = {PLUS_B, PLUS_A,  MINUS_B, PLUS_B,  MINUS_A, MINUS_B,  PLUS_A, MINUS_A};
localparam [4*54-1:0] PAIR_MUT  = {PLUS_A, PLUS_B,  MINUS_A, PLUS_A,  MINUS_B, MINUS_A,  PLUS_B, MINUS_B};
