module config_cdc (
  input  logic        clk_ring,
  input  logic        reset_ring,
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        rst_ring_n,
  input  logic        commit,
  input  logic [63:0] committed_set,
  input  logic [1:0]  clear_start,
  output logic        pending,
  output logic        framing_error,
  output logic        camera_mismatch,
  input  logic        set_framing_error,
  input  logic        set_camera_mismatch,
  output logic        config_loaded,
  output logic [63:0] config_copy
);

  logic        request;
  logic [63:0] transfer_set;
  logic [1:0]  clear_request;
  logic        need;
  logic        acknowledge;
  logic [1:0]  clear_acknowledge;
  logic        core_framing_error;
  logic        core_camera_mismatch;

  config_cdc_ring u_ring (
    .clk                    (clk_ring),
    .reset                  (reset_ring),
    .commit                 (commit),
    .committed_set          (committed_set),
    .clear_start            (clear_start),
    .pending                (pending),
    .framing_error          (framing_error),
    .camera_mismatch        (camera_mismatch),
    .request                (request),
    .transfer_set           (transfer_set),
    .clear_request          (clear_request),
    .core_need              (need),
    .core_acknowledge       (acknowledge),
    .core_clear_acknowledge (clear_acknowledge),
    .core_framing_error     (core_framing_error),
    .core_camera_mismatch   (core_camera_mismatch)
  );

  config_cdc_core u_core (
    .clk                 (clk_core),
    .reset               (reset_core),
    .rst_ring_n          (rst_ring_n),
    .ring_request        (request),
    .ring_transfer_set   (transfer_set),
    .ring_clear_request  (clear_request),
    .set_framing_error   (set_framing_error),
    .set_camera_mismatch (set_camera_mismatch),
    .need                (need),
    .acknowledge         (acknowledge),
    .clear_acknowledge   (clear_acknowledge),
    .framing_error       (core_framing_error),
    .camera_mismatch     (core_camera_mismatch),
    .config_loaded       (config_loaded),
    .config_copy         (config_copy)
  );

endmodule
