// Vector memories of tb/gen_vectors.py and their loading

// Parameter words of a segment, tb/gen_vectors.py PARAM_* names
localparam int P_FORMAT = 0;
localparam int P_LANES = 1;
localparam int P_N = 2;
localparam int P_W = 3;
localparam int P_EVENTS = 4;
localparam int P_FRAMES = 5;
localparam int P_ALTS = 6;
localparam int P_APB = 7;
localparam int P_XIN = 8;
localparam int P_XOUT = 9;
localparam int P_EDGE_COUNT = 10;
localparam int P_LATE_COUNT = 11;
localparam int P_CAL_START = 12;
localparam int P_CAL_END = 13;
localparam int P_CTRL = 14;
localparam int P_FLAGS = 15;
localparam int P_LEVEL = 16;
localparam int P_THRESH = 32;
localparam int P_XTOTAL = 48;
localparam int P_PROBES = 49;
localparam int P_BAND = 50;
localparam int P_XDROP_FIRST = 51;
localparam int P_XDROP_END = 52;
localparam int P_IN_INDEX = 53;

localparam logic [31:0] FORMAT = 32'h0ebc_0001;

// P_FLAGS bits
localparam int F_SETUP = 0;
localparam int F_LOOPBACK = 1;
localparam int F_COUNTS = 2;
localparam int F_XDROP = 3;

// Event record kinds, bits [63:56]
localparam int EV_TIMED = 0;
localparam int EV_ASAP = 1;
localparam int EV_PROBE_TAKEN = 2;
localparam int EV_PROBE_LATE = 3;
localparam int EV_CONTROL = 4;

// Control opcodes, bits [7:0] of a control record
localparam int OP_APB = 1;
localparam int OP_CLEAR_HTW = 2;
localparam int OP_MARK_START = 3;
localparam int OP_MARK_END = 4;
localparam int OP_LINK_O_READY = 5;
localparam int OP_INPUT_FRAME = 6;
localparam int OP_HOOK = 7;

// APB list operations, bits [63:60]
localparam int APB_OP_WRITE = 1;
localparam int APB_OP_EXPECT = 2;

logic [31:0] kernel_mem [0:1023];
logic [31:0] par_mem [0:PARAMS-1];
logic [63:0] ev_mem [0:MAX_EVENTS-1];
logic [255:0] fr_mem [0:MAX_FRAMES-1];
logic [47:0] alt_mem [0:MAX_ALTS-1];
logic [63:0] apb_mem [0:MAX_APB-1];
logic [255:0] xin_mem [0:MAX_XIN-1];
logic [31:0] xout_mem [0:MAX_XOUT-1];

string vector_dir = "";
string segment_name = "";

// The vectors are found relative to the working directory or by +vectors=DIR
function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
        return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
endfunction

task automatic find_vectors();
    string candidates [4];
    if ($value$plusargs("vectors=%s", vector_dir)) begin
        if (!file_exists({vector_dir, "/kernel.hex"})) begin
            fail($sformatf("no kernel.hex in +vectors=%s", vector_dir));
        end
        return;
    end
    candidates[0] = "tb/vectors";
    candidates[1] = "../tb/vectors";
    candidates[2] = "vectors";
    candidates[3] = "../../tb/vectors";
    foreach (candidates[i]) begin
        if (file_exists({candidates[i], "/kernel.hex"})) begin
            vector_dir = candidates[i];
            return;
        end
    end
    fail("tb/vectors/kernel.hex not found; give +vectors=DIR");
    finish_run();
endtask

function automatic string vector_path(input string suffix);
    return {vector_dir, "/", segment_name, "_", suffix, ".hex"};
endfunction

task automatic load_kernel_vectors();
    if (vector_dir == "") begin
        find_vectors();
    end
    $readmemh({vector_dir, "/kernel.hex"}, kernel_mem);
endtask

// Loads every file of one segment, e.g. workload_0
task automatic load_segment(input string name);
    if (vector_dir == "") begin
        find_vectors();
    end
    segment_name = name;
    if (!file_exists(vector_path("par"))) begin
        fail($sformatf("vector file %s missing", vector_path("par")));
        finish_run();
    end
    $readmemh(vector_path("par"), par_mem);
    if (par_mem[P_FORMAT] !== FORMAT) begin
        fail($sformatf("%s: format word %h, expected %h", vector_path("par"), par_mem[P_FORMAT], FORMAT));
        finish_run();
    end
    $readmemh(vector_path("ev"), ev_mem);
    $readmemh(vector_path("fr"), fr_mem);
    $readmemh(vector_path("alt"), alt_mem);
    $readmemh(vector_path("apb"), apb_mem);
    $readmemh(vector_path("xin"), xin_mem);
    $readmemh(vector_path("xout"), xout_mem);
    $display("SEGMENT %s: %0d events, %0d frames, %0d outbound events, %0d probes",
             name, par_mem[P_EVENTS], par_mem[P_FRAMES], par_mem[P_XOUT], par_mem[P_PROBES]);
endtask
