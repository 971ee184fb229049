// SRAM stuck-at faults

`timescale 1ns/1ps

package sram_fault_pkg;

  localparam int SLOTS = 4;

  // one stuck-at cell, or a group of cells through the address mask
  bit          fault_on [SLOTS];
  string       fault_scope [SLOTS];
  logic [8:0]  fault_addr [SLOTS];
  logic [8:0]  fault_addr_mask [SLOTS];
  int          fault_bit [SLOTS];
  bit          fault_value [SLOTS];

  // raised by the bench after every change, so that models match again
  int          generation;

  // set by the bench once the chip's reset has acted
  bit          check_bist_en;

  function automatic bit scope_match(string path, string scope);
    if (scope.len() == 0 || path.len() < scope.len()) begin
      return 0;
    end
    for (int start = 0; start + scope.len() <= path.len(); start++) begin
      if (path.substr(start, start + scope.len() - 1) == scope) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic logic [SLOTS-1:0] matching_slots(string path);
    logic [SLOTS-1:0] slots;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slots[slot] = fault_on[slot] && scope_match(path, fault_scope[slot]);
    end
    return slots;
  endfunction

  function automatic logic [63:0] apply(logic [SLOTS-1:0] slots, logic [8:0] address, logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slots[slot] && (address & fault_addr_mask[slot]) == (fault_addr[slot] & fault_addr_mask[slot])) begin
        result[fault_bit[slot]] = fault_value[slot];
      end
    end
    return result;
  endfunction

  function automatic void set(int slot, string scope, logic [8:0] address, logic [8:0] address_mask,
                              int bit_index, bit value);
    fault_scope[slot] = scope;
    fault_addr[slot] = address;
    fault_addr_mask[slot] = address_mask;
    fault_bit[slot] = bit_index;
    fault_value[slot] = value;
    fault_on[slot] = 1;
    generation++;
  endfunction

  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      fault_on[slot] = 0;
    end
    generation++;
  endfunction

endpackage
