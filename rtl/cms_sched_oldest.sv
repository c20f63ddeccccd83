// Oldest-first pick over an age matrix: one-hot select of the oldest request
module cms_sched_oldest #(
  parameter int N = 8
) (
  input  logic [N-1:0]        request,
  input  logic [N-1:0][N-1:0] older,
  output logic [N-1:0]        select
);

  // older[i][j] is set when entry i is older than entry j
  always_comb begin
    for (int i = 0; i < N; i++) begin
      select[i] = request[i];
      for (int j = 0; j < N; j++) begin
        if (j != i && request[j] && older[j][i]) begin
          select[i] = 1'b0;
        end
      end
    end
  end

endmodule
