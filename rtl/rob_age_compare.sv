module rob_age_compare (
  input  logic [8:0] first,
  input  logic [8:0] second,
  input  logic [5:0] head_row,
  output logic       younger
);

  logic first_wrapped;
  logic second_wrapped;

  // rows below the head row lie past the wrap, so they are younger
  assign first_wrapped = first[8:3] < head_row;
  assign second_wrapped = second[8:3] < head_row;
  assign younger = (first_wrapped == second_wrapped) ? (first > second) : first_wrapped;

endmodule
