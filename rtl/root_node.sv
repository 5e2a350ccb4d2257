module root_node
  import sheema_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  input  logic [KEY_W-1:0]        key,
  output logic                    empty,
  output logic [ROOT_COUNT_W-1:0] count,
  output logic [ROOT_IDX_W-1:0]   index,
  output logic [ROOT_PTR_W-1:0]   child,
  output logic [ROOT_PTR_W-1:0]   tap_child,
  output logic [KEY_W-1:0]        separator_below,
  output logic [KEY_W-1:0]        separator_above,
  output logic [ROOT_PTR_W-1:0]   child_left,
  output logic [ROOT_PTR_W-1:0]   child_right,

  input  logic                    write,
  input  logic [2:0]              write_op,
  input  logic [ROOT_IDX_W:0]     write_position,
  input  logic [ROOT_PTR_W-1:0]   write_child,
  input  logic [KEY_W-1:0]        write_key
);

  logic [KEY_W-1:0]      separators [ROOT_KEYS];
  logic [KEY_W-1:0]      separators_next [ROOT_KEYS];
  logic [ROOT_PTR_W-1:0] pointers [ROOT_CHILDREN];
  logic [ROOT_PTR_W-1:0] pointers_next [ROOT_CHILDREN];
  logic [KEY_W-1:0]      separators_up [ROOT_KEYS];
  logic [KEY_W-1:0]      separators_down [ROOT_KEYS];
  logic [ROOT_PTR_W-1:0] pointers_up [ROOT_CHILDREN];
  logic [ROOT_PTR_W-1:0] pointers_down [ROOT_CHILDREN];
  logic [ROOT_COUNT_W-1:0] count_next;

  logic [ROOT_KEYS-1:0]     separator_valid;
  logic [ROOT_KEYS-1:0]     above;
  logic [ROOT_CHILDREN-1:0] select;
  logic [ROOT_CHILDREN-1:0] tap_select;

  logic [ROOT_CHILDREN-1:0] before_position;
  logic [ROOT_CHILDREN-1:0] at_position;
  logic [ROOT_KEYS-1:0]     before_removed;
  logic [ROOT_IDX_W:0]      removed_separator;

  logic [ROOT_KEYS-1:0] key_write;
  logic [ROOT_KEYS-1:0] key_clk;

  // compare against every separator at once
  always_comb begin
    for (int i = 0; i < ROOT_KEYS; i++) begin
      above[i] = separator_valid[i] && at_least(key, separators[i]);
    end
  end

  // thermometer to one-hot child select
  always_comb begin
    select[0] = !above[0];
    for (int j = 1; j < ROOT_KEYS; j++)
      select[j] = above[j - 1] && !above[j];
    select[ROOT_CHILDREN - 1] = above[ROOT_KEYS - 1];
  end

  // child pointer for the L1 address
  always_comb begin
    child = '0;
    for (int j = 0; j < ROOT_CHILDREN; j++)
      child = child | ({ROOT_PTR_W{select[j]}} & pointers[j]);
  end

  assign empty = count == '0;

  // probe taps
  // The taps are decoded from the select registered at EDGE_L1 to keep their ninety or so loads per select bit
  // off the L1 address path. The root cannot change in that cycle, because the probe is the only engine access in
  // flight.
  always_ff @(posedge clk) begin
    tap_select <= select;
  end

  always_comb begin
    index = '0;
    separator_below = '0;
    separator_above = '0;
    child_left = '0;
    tap_child = '0;
    child_right = '0;
    for (int j = 0; j < ROOT_CHILDREN; j++) begin
      index = index | ({ROOT_IDX_W{tap_select[j]}} & ROOT_IDX_W'(j));
      tap_child = tap_child | ({ROOT_PTR_W{tap_select[j] && !empty}} & pointers[j]);
    end
    for (int j = 1; j < ROOT_CHILDREN; j++) begin
      separator_below = separator_below | ({KEY_W{tap_select[j]}} & separators[j - 1]);
      child_left = child_left | ({ROOT_PTR_W{tap_select[j]}} & pointers[j - 1]);
    end
    for (int j = 0; j < ROOT_KEYS; j++) begin
      separator_above = separator_above | ({KEY_W{tap_select[j] && separator_valid[j]}} & separators[j]);
      child_right = child_right | ({ROOT_PTR_W{tap_select[j] && separator_valid[j]}} & pointers[j + 1]);
    end
  end

  // position decode for the engine's root operations
  assign removed_separator = write_position == '0 ? '0 : write_position - 1'b1;

  always_comb begin
    for (int j = 0; j < ROOT_CHILDREN; j++) begin
      before_position[j] = (ROOT_IDX_W + 1)'(j) < write_position;
      at_position[j] = (ROOT_IDX_W + 1)'(j) == write_position;
    end
    for (int i = 0; i < ROOT_KEYS; i++)
      before_removed[i] = (ROOT_IDX_W + 1)'(i) < removed_separator;
  end

  // neighbours for the shifts of an insert or a remove
  always_comb begin
    separators_up[0] = write_key;
    pointers_up[0] = write_child;
    for (int i = 1; i < ROOT_KEYS; i++)
      separators_up[i] = separators[i - 1];
    for (int j = 1; j < ROOT_CHILDREN; j++)
      pointers_up[j] = pointers[j - 1];

    for (int i = 0; i < ROOT_KEYS - 1; i++)
      separators_down[i] = separators[i + 1];
    for (int j = 0; j < ROOT_CHILDREN - 1; j++)
      pointers_down[j] = pointers[j + 1];
    separators_down[ROOT_KEYS - 1] = separators[ROOT_KEYS - 1];
    pointers_down[ROOT_CHILDREN - 1] = pointers[ROOT_CHILDREN - 1];
  end

  // next separators
  always_comb begin
    for (int i = 0; i < ROOT_KEYS; i++) begin
      separators_next[i] = separators[i];
      case (write_op)
        ROOT_INSERT: begin
          if (at_position[i + 1])
            separators_next[i] = write_key;
          else if (!before_position[i + 1])
            separators_next[i] = separators_up[i];
        end
        ROOT_REMOVE: begin
          if (!before_removed[i])
            separators_next[i] = separators_down[i];
        end
        ROOT_SET_SEP: begin
          if (at_position[i])
            separators_next[i] = write_key;
        end
        default: begin
        end
      endcase
    end
  end

  // next pointers and count
  always_comb begin
    count_next = count;
    for (int j = 0; j < ROOT_CHILDREN; j++)
      pointers_next[j] = pointers[j];

    case (write_op)
      ROOT_INIT: begin
        pointers_next[0] = write_child;
        count_next = ROOT_COUNT_W'(1);
      end
      ROOT_INSERT: begin
        for (int j = 0; j < ROOT_CHILDREN; j++) begin
          if (at_position[j])
            pointers_next[j] = write_child;
          else if (!before_position[j])
            pointers_next[j] = pointers_up[j];
        end
        count_next = count + 1'b1;
      end
      ROOT_REMOVE: begin
        for (int j = 0; j < ROOT_CHILDREN; j++) begin
          if (!before_position[j])
            pointers_next[j] = pointers_down[j];
        end
        count_next = count - 1'b1;
      end
      ROOT_CLEAR: begin
        count_next = '0;
      end
      default: begin
      end
    endcase
  end

  // one gated clock per separator
  // A write clocks only the separators that it changes. The gate per separator also keeps each gated branch of
  // the clock tree down to 32 flops, where a single gate for the whole bank put four buffer levels behind it.
  always_comb begin
    for (int i = 0; i < ROOT_KEYS; i++)
      key_write[i] = write && ((write_op == ROOT_INSERT && !before_position[i + 1]) ||
                               (write_op == ROOT_REMOVE && !before_removed[i]) ||
                               (write_op == ROOT_SET_SEP && at_position[i]));
  end

  for (genvar i = 0; i < ROOT_KEYS; i++) begin : key_gates
    clock_gate gate (
      .clk(clk),
      .enable(key_write[i]),
      .test_enable(test_enable),
      .gated_clk(key_clk[i])
    );

    logic [KEY_W-1:0] separator;

    always_ff @(posedge key_clk[i]) begin
      separator <= separators_next[i];
    end

    assign separators[i] = separator;
  end

  always_ff @(posedge clk) begin
    if (write) begin
      for (int j = 0; j < ROOT_CHILDREN; j++)
        pointers[j] <= pointers_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (write)
      count <= count_next;
  end

  // valid separators
  // The flags are registers loaded with the count, so the count compare, which fans out to every bit of the
  // separator taps, stays out of the probe tap paths to the engine and the lookup compare.
  always_ff @(posedge clk) begin
    if (reset) begin
      separator_valid <= '0;
    end else if (write) begin
      for (int i = 0; i < ROOT_KEYS; i++)
        separator_valid[i] <= count_next > ROOT_COUNT_W'(i + 1);
    end
  end

endmodule
