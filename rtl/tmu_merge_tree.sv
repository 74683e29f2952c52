module tmu_merge_tree #(
  parameter int HEAD_DEPTH = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [8*HEAD_DEPTH-1:0]        candidate_valid,
  input  logic [8*HEAD_DEPTH-1:0][7:0]   candidate_fraction,
  input  logic [8*HEAD_DEPTH-1:0][4:0]   candidate_type,
  output logic [3:0]                     edge_valid,
  output logic [31:0]                    edge_fraction,
  output logic [19:0]                    edge_type,
  output logic [11:0]                    edge_domain,
  output logic [31:0]                    edge_merged,
  output logic                           edge_overflow,
  output logic [7:0]                     overflow_event
);

  localparam int CANDIDATES = 8 * HEAD_DEPTH;
  localparam int OCCURRENCE_BITS = HEAD_DEPTH > 2 ? 2 : 1;
  localparam int KEY_BITS = HEAD_DEPTH > 1 ? 8 + OCCURRENCE_BITS : 8;
  localparam int LANES = 4;

  // tree input registers
  logic [CANDIDATES-1:0]                      input_valid;
  logic [CANDIDATES-1:0][7:0]                 input_fraction;
  logic [CANDIDATES-1:0][4:0]                 input_type;

  // key registers
  logic [CANDIDATES-1:0]                      key_valid;
  logic [CANDIDATES-1:0][KEY_BITS-1:0]        key;
  logic [CANDIDATES-1:0][4:0]                 key_type;

  // rank registers
  logic [CANDIDATES-1:0]                      ranked_valid;
  logic [CANDIDATES-1:0]                      ranked_leader;
  logic [CANDIDATES-1:0][2:0]                 ranked_rank;
  logic [CANDIDATES-1:0][7:0]                 ranked_fraction;
  logic [CANDIDATES-1:0][4:0]                 ranked_type;

  // lane registers
  logic [LANES-1:0]                           lane_valid;
  logic [LANES-1:0][7:0]                      lane_fraction;
  logic [LANES-1:0][4:0]                      lane_type;
  logic [LANES-1:0][2:0]                      lane_domain;
  logic [LANES-1:0][7:0]                      lane_merged;
  logic                                       lane_overflow;
  logic [7:0]                                 lane_overflow_domains;

  logic [CANDIDATES-1:0][KEY_BITS-1:0]        key_next;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]      pair_less;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]      pair_equal;
  logic [CANDIDATES-1:0]                      leader;
  logic [CANDIDATES-1:0][2:0]                 rank;
  logic [LANES-1:0]                           select_valid;
  logic [LANES-1:0][7:0]                      select_fraction;
  logic [LANES-1:0][4:0]                      select_type;
  logic [LANES-1:0][2:0]                      select_domain;
  logic [LANES-1:0][7:0]                      select_merged;
  logic [7:0]                                 dropped_domains;

  // occurrence among earlier slots of the same domain
  if (HEAD_DEPTH > 1) begin : g_occurrence
    always_comb begin
      for (int member = 0; member < CANDIDATES; member++) begin
        logic [OCCURRENCE_BITS-1:0] count;
        count = '0;
        for (int earlier = (member / HEAD_DEPTH) * HEAD_DEPTH; earlier < member; earlier++) begin
          if (input_valid[earlier] && input_fraction[earlier] == input_fraction[member]) begin
            count = count + 1'b1;
          end
        end
        key_next[member] = {input_fraction[member], count};
      end
    end
  end else begin : g_fraction
    assign key_next = input_fraction;
  end

  // compare matrix, one comparator for each pair of candidates
  always_comb begin
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = 0; second < CANDIDATES; second++) begin
        pair_less[first][second] = 1'b0;
        pair_equal[first][second] = 1'b0;
      end
    end
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = first + 1; second < CANDIDATES; second++) begin
        pair_less[first][second] = key[first] < key[second];
        pair_equal[first][second] = key[first] == key[second];
        pair_less[second][first] = !pair_less[first][second] && !pair_equal[first][second];
        pair_equal[second][first] = pair_equal[first][second];
      end
    end
  end

  // group leaders and ranks
  // every member of a group gets its group's rank, saturated at 4
  always_comb begin
    for (int member = 0; member < CANDIDATES; member++) begin
      logic lower_domain_match;
      lower_domain_match = 1'b0;
      for (int other = 0; other < (member / HEAD_DEPTH) * HEAD_DEPTH; other++) begin
        lower_domain_match = lower_domain_match || (key_valid[other] && pair_equal[other][member]);
      end
      leader[member] = key_valid[member] && !lower_domain_match;
    end
    for (int member = 0; member < CANDIDATES; member++) begin
      logic [5:0] count;
      count = '0;
      for (int other = 0; other < CANDIDATES; other++) begin
        count = count + 6'(leader[other] && pair_less[other][member]);
      end
      rank[member] = count > 6'd4 ? 3'd4 : count[2:0];
    end
  end

  // lane select and merge masks
  always_comb begin
    dropped_domains = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      select_valid[lane] = 1'b0;
      select_fraction[lane] = '0;
      select_type[lane] = '0;
      select_domain[lane] = '0;
      select_merged[lane] = '0;
      for (int member = 0; member < CANDIDATES; member++) begin
        logic in_lane;
        logic leads_lane;
        in_lane = ranked_valid[member] && ranked_rank[member] == 3'(lane);
        leads_lane = in_lane && ranked_leader[member];
        select_valid[lane] = select_valid[lane] | leads_lane;
        select_fraction[lane] = select_fraction[lane] | ({8{leads_lane}} & ranked_fraction[member]);
        select_type[lane] = select_type[lane] | ({5{leads_lane}} & ranked_type[member]);
        select_domain[lane] = select_domain[lane] | ({3{leads_lane}} & 3'(member / HEAD_DEPTH));
        select_merged[lane][member/HEAD_DEPTH] = select_merged[lane][member/HEAD_DEPTH] | in_lane;
      end
    end
    for (int member = 0; member < CANDIDATES; member++) begin
      logic dropped;
      dropped = ranked_valid[member] && ranked_rank[member][2];
      dropped_domains[member/HEAD_DEPTH] = dropped_domains[member/HEAD_DEPTH] | dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_fraction <= '0;
      input_type <= '0;
      key_valid <= '0;
      key <= '0;
      key_type <= '0;
      ranked_valid <= '0;
      ranked_leader <= '0;
      ranked_rank <= '0;
      ranked_fraction <= '0;
      ranked_type <= '0;
      lane_valid <= '0;
      lane_fraction <= '0;
      lane_type <= '0;
      lane_domain <= '0;
      lane_merged <= '0;
      lane_overflow <= 1'b0;
      lane_overflow_domains <= '0;
      edge_valid <= '0;
      edge_fraction <= '0;
      edge_type <= '0;
      edge_domain <= '0;
      edge_merged <= '0;
      edge_overflow <= 1'b0;
      overflow_event <= '0;
    end else begin
      input_valid <= candidate_valid;
      input_fraction <= candidate_fraction;
      input_type <= candidate_type;

      key_valid <= input_valid;
      key <= key_next;
      key_type <= input_type;

      ranked_valid <= key_valid;
      ranked_leader <= leader;
      ranked_rank <= rank;
      for (int member = 0; member < CANDIDATES; member++) begin
        ranked_fraction[member] <= key[member][KEY_BITS-1 -: 8];
      end
      ranked_type <= key_type;

      lane_valid <= select_valid;
      lane_fraction <= select_fraction;
      lane_type <= select_type;
      lane_domain <= select_domain;
      lane_merged <= select_merged;
      lane_overflow <= |dropped_domains;
      lane_overflow_domains <= dropped_domains;

      edge_valid <= lane_valid;
      edge_fraction <= lane_fraction;
      edge_type <= lane_type;
      edge_domain <= lane_domain;
      edge_merged <= lane_merged;
      edge_overflow <= lane_overflow;
      overflow_event <= lane_overflow_domains;
    end
  end

endmodule
