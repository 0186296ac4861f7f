package lea_tb_pkg;

  // sram fault injection
  // the faulty macro is the one whose entry tag_addr holds tag in bits 31:0 when
  // arm_count changes, because the bench cannot name instances inside the cluster
  int unsigned arm_count = 0;
  bit          fault_on = 1'b0;
  bit [31:0]   fault_tag = 32'h0;
  int unsigned tag_addr = 0;
  int unsigned fault_addr = 0;
  int unsigned fault_bit = 0;
  bit          fault_value = 1'b0;

  function automatic void arm_fault(bit [31:0] tag, int unsigned tag_entry, int unsigned addr,
                                    int unsigned bit_index, bit value);
    fault_on = 1'b1;
    fault_tag = tag;
    tag_addr = tag_entry;
    fault_addr = addr;
    fault_bit = bit_index;
    fault_value = value;
    arm_count++;
  endfunction

  function automatic void clear_fault();
    fault_on = 1'b0;
    arm_count++;
  endfunction

endpackage
