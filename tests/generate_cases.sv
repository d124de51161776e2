`timescale 1ns / 1ps

module generate_cases;

  import mc_reference_model::*;

  string       directory = "tests/cases";
  logic [31:0] random_state = 32'h1;
  command_t    commands [$];

  function automatic int random_below(input int limit);
    random_state = random_next(random_state);
    return int'(random_state % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // command builders
  function automatic command_t ctu_header(input int x, input int y);
    logic [255:0] raw;
    raw = '0;
    raw[14:2] = 13'(x);
    raw[27:15] = 13'(y);
    return command_t'(raw);
  endfunction

  function automatic command_t block_command(input int log2w_m3, input int log2h_m3, input int dir, input int affine,
                                             input bit bio_sel, input bit bgc_sel, input int ref_idx0, input int ref_idx1);
    command_t command;
    command = '0;
    command.kind = 2'd1;
    command.x8 = 4'(random_below(16));
    command.y8 = 4'(random_below(16));
    command.log2w_m3 = 3'(log2w_m3);
    command.log2h_m3 = 3'(log2h_m3);
    command.dir = 2'(dir);
    command.ref_idx0 = 4'(ref_idx0);
    command.ref_idx1 = 4'(ref_idx1);
    command.affine = 2'(affine);
    command.bio_sel = bio_sel;
    command.bgc_sel = bgc_sel;
    command.bgc_idx = random_below(2) != 0;
    command.bgc_shift = 2'(random_below(4));
    command.tag = 7'(random_below(128));
    return command;
  endfunction

  function automatic void set_vector(inout command_t command, input int list, input int point, input int x, input int y);
    command.vectors[18 * (6 * list + 2 * point) +: 18] = 18'(x);
    command.vectors[18 * (6 * list + 2 * point + 1) +: 18] = 18'(y);
  endfunction

  function automatic void random_vectors(inout command_t command, input int range_limit);
    for (int n = 0; n < 12; n++) begin
      command.vectors[18 * n +: 18] = 18'(random_between(-range_limit, range_limit));
    end
  endfunction

  // tiles
  logic [9:0] tile [TILE_SIZE * TILE_SIZE];

  // a ramp with noise, so that BIO sees gradients it can follow
  function automatic void ramp_tile(input int list, input int ref_idx, input int step_x, input int step_y);
    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        tile[y * TILE_SIZE + x] = 10'(160 + step_x * x + step_y * y + random_below(48));
      end
    end
    load_tile(list, ref_idx, tile);
  endfunction

  function automatic void noise_tile(input int list, input int ref_idx);
    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        tile[y * TILE_SIZE + x] = 10'(random_below(1024));
      end
    end
    load_tile(list, ref_idx, tile);
  endfunction

  // samples of 0 and 1023 only: a pattern of squares or stripes above, noise below
  function automatic void edge_tile(input int list, input int ref_idx, input bit stripes);
    bit high;
    for (int y = 0; y < TILE_SIZE; y++) begin
      for (int x = 0; x < TILE_SIZE; x++) begin
        if (y < TILE_SIZE / 2) begin
          high = stripes ? ((x % 5) < 2) : (((x >> 2) ^ (y >> 2)) & 1) != 0;
        end else begin
          high = random_below(2) != 0;
        end
        tile[y * TILE_SIZE + x] = high ? 10'd1023 : 10'd0;
      end
    end
    load_tile(list, ref_idx, tile);
  endfunction

  // cases
  function automatic void build_translational();
    command_t command;
    int       sizes [8][2] = '{'{1, 1}, '{0, 0}, '{0, 1}, '{1, 0}, '{2, 1}, '{1, 2}, '{2, 2}, '{1, 1}};
    ramp_tile(0, 1, 3, 2);
    ramp_tile(1, 2, 4, 1);
    commands.push_back(ctu_header(320, 192));
    for (int n = 0; n < 12; n++) begin
      command = block_command(sizes[n % 8][0], sizes[n % 8][1], 3, 0, n % 4 < 2, n % 2 == 0, 1, 2);
      random_vectors(command, 160);
      if (n == 11) begin
        set_vector(command, 0, 0, 0, 0);
        set_vector(command, 1, 0, 16, -16);
      end
      commands.push_back(command);
    end
  endfunction

  function automatic void build_affine();
    command_t command;
    int       sizes [12][2] = '{'{1, 1}, '{2, 1}, '{1, 2}, '{2, 2}, '{3, 1}, '{1, 3}, '{1, 1}, '{2, 1}, '{1, 1}, '{1, 1},
                                '{1, 1}, '{1, 1}};
    int       extreme;
    noise_tile(0, 5);
    noise_tile(1, 7);
    for (int n = 0; n < 12; n++) begin
      commands.push_back(n % 3 == 0 ? ctu_header(0, 0) : ctu_header(64 * random_below(128), 64 * random_below(128)));
      command = block_command(sizes[n][0], sizes[n][1], n < 8 ? 3 : 1 + n % 2, 1 + n % 2, n % 3 == 1, n % 2 == 1, 5, 7);
      random_vectors(command, 4096);
      extreme = n % 4;
      for (int list = 0; list < 2; list++) begin
        case (extreme)
          0: begin
            set_vector(command, list, 0, 131071, -131072);
            set_vector(command, list, 1, 131071, -131072);
            set_vector(command, list, 2, 131071, -131072);
          end
          1: begin
            set_vector(command, list, 0, -131072, 131071);
            set_vector(command, list, 1, 131071, -131072);
            set_vector(command, list, 2, 131071, 131071);
          end
          2: begin
            set_vector(command, list, 0, 131071 - random_below(64), 100);
            set_vector(command, list, 1, -131072 + random_below(64), -100);
          end
          default: ;
        endcase
      end
      commands.push_back(command);
    end
  endfunction

  function automatic void build_uni_edges();
    command_t command;
    int       sizes [7][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{1, 1}, '{2, 0}, '{0, 2}, '{2, 2}};
    edge_tile(0, 11, 1'b0);
    edge_tile(1, 13, 1'b1);
    commands.push_back(ctu_header(8192 - 64, 128));
    for (int n = 0; n < 14; n++) begin
      if (n < 12) begin
        command = block_command(sizes[n % 7][0], sizes[n % 7][1], 1 + n % 2, 0, random_below(2) != 0,
                                random_below(2) != 0, 11, 13);
      end else begin
        command = block_command(1, 1, 1 + n % 2, 1 + n % 2, 1'b0, 1'b1, 11, 13);
      end
      random_vectors(command, 96);
      set_vector(command, n % 2, 0, 16 * random_between(-4, 4) + n, 16 * random_between(-4, 4) + 15 - n);
      commands.push_back(command);
    end
  endfunction

  // the AVS3 case's commands and picture are written by hand in tests/cases/avs3, with its expected values
  string       avs3_directory = "tests/cases/avs3";
  logic [127:0] avs3_commands [2 * CASE_COMMANDS + 1];
  logic [15:0]  avs3_picture [2 * 16 * TILE_SIZE * TILE_SIZE];
  logic [63:0]  avs3_expected [1 + 4 * 16];
  int           avs3_errors = 0;

  function automatic void build_avs3();
    int count;
    foreach (avs3_commands[n]) avs3_commands[n] = '1;
    foreach (avs3_picture[n]) avs3_picture[n] = '1;
    $readmemh({avs3_directory, "/commands.hex"}, avs3_commands);
    $readmemh({avs3_directory, "/picture.hex"}, avs3_picture);
    count = int'(avs3_commands[0]);
    if (count < 1 || count > CASE_COMMANDS) begin
      $fatal(1, "%s/commands.hex states %0d commands", avs3_directory, count);
    end
    for (int n = 0; n < count; n++) begin
      commands.push_back(command_t'({avs3_commands[2 * n + 2], avs3_commands[2 * n + 1]}));
    end
    for (int list = 0; list < 2; list++) begin
      for (int ref_idx = 0; ref_idx < 16; ref_idx++) begin
        if (avs3_picture[(16 * list + ref_idx) * TILE_SIZE * TILE_SIZE] <= 16'h03FF) begin
          for (int n = 0; n < TILE_SIZE * TILE_SIZE; n++) begin
            if (avs3_picture[(16 * list + ref_idx) * TILE_SIZE * TILE_SIZE + n] > 16'h03FF) begin
              $fatal(1, "%s/picture.hex: tile of list %0d reference %0d is not complete", avs3_directory, list, ref_idx);
            end
            tile[n] = avs3_picture[(16 * list + ref_idx) * TILE_SIZE * TILE_SIZE + n][9:0];
          end
          load_tile(list, ref_idx, tile);
        end
      end
    end
  endfunction

  // The model's requests and beats must give the values typed in from the AVS3 decoding
  // process, so that a model that leaves AVS3 cannot write the case.
  function automatic void check_avs3(input request_t requests [$], input beat_t beats [$]);
    int       count;
    int       kind;
    int       block;
    int       place;
    int       seen;
    logic [63:0] model_word;
    bit       found;

    foreach (avs3_expected[n]) avs3_expected[n] = '1;
    $readmemh({avs3_directory, "/expected.hex"}, avs3_expected);
    count = int'(avs3_expected[0]);
    if (count < 1 || count > 16) begin
      $fatal(1, "%s/expected.hex states %0d values", avs3_directory, count);
    end
    for (int n = 0; n < count; n++) begin
      kind = int'(avs3_expected[4 * n + 1]);
      block = int'(avs3_expected[4 * n + 2]);
      place = int'(avs3_expected[4 * n + 3]);
      seen = 0;
      found = 1'b0;
      if (kind == 1) begin
        foreach (requests[m]) begin
          if (!found && int'(requests[m].block) == block) begin
            if (seen == place) begin
              model_word = requests[m].data;
              found = 1'b1;
            end
            seen++;
          end
        end
      end else begin
        foreach (beats[m]) begin
          if (!found && int'(beats[m].block) == block) begin
            if (seen == place) begin
              model_word = beats[m].data;
              found = 1'b1;
            end
            seen++;
          end
        end
      end
      if (!found) begin
        $display("ERROR: AVS3 case block %0d %s %0d: the model gives none", block, kind == 1 ? "request" : "beat", place);
        avs3_errors++;
      end else if (model_word !== avs3_expected[4 * n + 4]) begin
        $display("ERROR: AVS3 case block %0d %s %0d: the model gives %016h, AVS3 gives %016h", block,
                 kind == 1 ? "request" : "beat", place, model_word, avs3_expected[4 * n + 4]);
        avs3_errors++;
      end
    end
    $display("avs3: %0d values typed in, %0d differ from the model", count, avs3_errors);
  endfunction

  // files
  function automatic int open_file(input string name, input string suffix);
    int    file;
    string path;
    path = {directory, "/", name, "_", suffix, ".hex"};
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "cannot write %s", path);
    end
    $fwrite(file, "// generated by tests/generate_cases.sv from the reference model; regenerate with make cases\n");
    return file;
  endfunction

  function automatic void write_case(input int index);
    string    name;
    int       file;
    int       ctu_x;
    int       ctu_y;
    int       block_number;
    logic [255:0] raw;
    request_t requests [$];
    beat_t    beats [$];
    summary_t summaries [$];
    summary_t summary;

    name = case_name(index);
    ctu_x = 0;
    ctu_y = 0;
    block_number = 0;
    foreach (commands[n]) begin
      raw = commands[n];
      if (commands[n].kind == 2'd0) begin
        ctu_x = int'(raw[14:2]);
        ctu_y = int'(raw[27:15]);
      end else begin
        summary = expand_command(commands[n], ctu_x, ctu_y, 2'b11, block_number, requests, beats);
        summaries.push_back(summary);
        block_number++;
      end
    end
    if (name == "avs3") begin
      check_avs3(requests, beats);
    end
    if (commands.size() > CASE_COMMANDS || requests.size() > CASE_REQUESTS || beats.size() > CASE_BEATS) begin
      $fatal(1, "case %s: %0d commands, %0d requests, %0d beats exceed the bench's tables",
             name, commands.size(), requests.size(), beats.size());
    end

    // the first word of a list file is its number of entries
    file = open_file(name, "commands");
    $fwrite(file, "%0h\n", commands.size());
    foreach (commands[n]) begin
      raw = commands[n];
      $fwrite(file, "%032h\n%032h\n", raw[127:0], raw[255:128]);
    end
    $fclose(file);

    file = open_file(name, "requests");
    $fwrite(file, "%0h\n", requests.size());
    foreach (requests[n]) begin
      $fwrite(file, "%h\n", requests[n]);
    end
    $fclose(file);

    file = open_file(name, "beats");
    $fwrite(file, "%0h\n", beats.size());
    foreach (beats[n]) begin
      $fwrite(file, "%h\n", beats[n]);
    end
    $fclose(file);

    file = open_file(name, "summaries");
    $fwrite(file, "%0h\n", summaries.size());
    foreach (summaries[n]) begin
      $fwrite(file, "%h\n", summaries[n]);
    end
    $fclose(file);

    // one tile of a list and reference index at address (16 * list + ref_idx) * TILE_SIZE * TILE_SIZE
    file = open_file(name, "picture");
    for (int list = 0; list < 2; list++) begin
      for (int ref_idx = 0; ref_idx < 16; ref_idx++) begin
        if (tile_loaded[list][ref_idx]) begin
          $fwrite(file, "@%0h\n", (16 * list + ref_idx) * TILE_SIZE * TILE_SIZE);
          for (int y = 0; y < TILE_SIZE; y++) begin
            for (int x = 0; x < TILE_SIZE; x++) begin
              $fwrite(file, "%03h%s", tile_samples[list][ref_idx][y * TILE_SIZE + x], x == TILE_SIZE - 1 ? "\n" : " ");
            end
          end
        end
      end
    end
    $fclose(file);

    $display("%s: %0d commands, %0d requests, %0d beats", name, commands.size(), requests.size(), beats.size());
  endfunction

  initial begin
    void'($value$plusargs("directory=%s", directory));
    for (int index = 0; index < CASE_COUNT; index++) begin
      random_state = mix(32'(index) + 32'h5EED) | 32'h1;
      commands.delete();
      clear_tiles();
      case (index)
        0:       build_translational();
        1:       build_affine();
        2:       build_uni_edges();
        default: build_avs3();
      endcase
      write_case(index);
    end
    clear_tiles();
    if (avs3_errors != 0) begin
      $fatal(1, "the model differs from AVS3 in %0d values of the AVS3 case", avs3_errors);
    end
    $finish;
  end

endmodule
