// Classifier definitions
package cls_pkg;

  // Result status
  typedef enum logic [2:0] {
    STATUS_HIT     = 3'd0,
    STATUS_MISS    = 3'd1,
    STATUS_REJECT  = 3'd2,
    STATUS_OVERRUN = 3'd3,
    STATUS_PAUSED  = 3'd4,
    STATUS_SHORT   = 3'd5
  } status_t;

  // Result word
  typedef struct packed {
    status_t     status;
    logic [2:0]  slice;
    logic [3:0]  count;
    logic        way;
    logic [12:0] rule;
    logic [7:0]  action;
    logic [31:0] timestamp;
  } result_t;

  // Rule entry
  typedef struct packed {
    logic        valid;
    logic        run;
    logic [4:0]  program_number;
    logic [12:0] rule;
    logic [7:0]  action;
  } entry_t;

  // Instruction word
  typedef struct packed {
    logic        kind;
    logic [4:0]  field;
    logic [3:0]  target_true;
    logic [3:0]  target_false;
    logic [1:0]  code;
    logic [15:0] span;
    logic [31:0] value;
  } instruction_t;

  // Compare codes
  localparam logic [1:0] CODE_EQUAL = 2'd0;
  localparam logic [1:0] CODE_NOT_EQUAL = 2'd1;
  localparam logic [1:0] CODE_LESS = 2'd2;
  localparam logic [1:0] CODE_GREATER_EQUAL = 2'd3;

  // Header handed from the lookup to its processing unit
  typedef struct packed {
    logic [4:0]  slot;
    logic [31:0] timestamp;
    status_t     status;
    logic        run;
    logic [4:0]  program_number;
    logic        way;
    logic [12:0] rule;
    logic [7:0]  action;
  } dispatch_t;

  // Result of one unit, without the slice number
  typedef struct packed {
    status_t     status;
    logic [3:0]  count;
    logic        way;
    logic [12:0] rule;
    logic [7:0]  action;
    logic [31:0] timestamp;
  } outcome_t;

endpackage
