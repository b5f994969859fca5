#pragma once

#include <array>
#include <cstdint>
#include <random>
#include <vector>

#include "tmb_model.h"

namespace tmb {

// Uniform and Gaussian numbers from our own arithmetic on the raw engine
// output, so a seed gives the same events with every standard library.
class Random {
public:
    explicit Random(uint64_t seed) : engine_(seed) {}
    double uniform() { return static_cast<double>(engine_() >> 11) * (1.0 / 9007199254740992.0); }
    bool chance(double probability) { return uniform() < probability; }
    int below(int limit) { return static_cast<int>(uniform() * limit); }
    double between(double low, double high) { return low + (high - low) * uniform(); }

    // The sum of twelve uniforms needs additions only, so it is exact on every
    // platform. Its tails stop at six sigma, which is enough for scattering.
    double gaussian()
    {
        double sum = 0.0;
        for (int i = 0; i < 12; ++i)
            sum += uniform();
        return sum - 6.0;
    }

private:
    std::mt19937_64 engine_;
};

struct GeneratorConfig {
    double track_rate = 0.0;         // mean tracks per crossing, at most 8
    unsigned track_period = 0;       // one track every this many crossings, 0 to use track_rate
    double slope_min = -4.0;         // half-strips per layer
    double slope_max = 4.0;
    double position_min = 0.0;       // half-strip at the key layer
    double position_max = 128.0;
    double scattering = 0.3;         // sigma per layer, half-strips
    double layer_efficiency = 1.0;
    double late_fraction = 0.0;      // chance that a cathode layer arrives one crossing late
    double background_density = 0.0; // random hits per layer per crossing
    double gem_efficiency = 1.0;
    double gem_background = 0.0;     // random clusters per GEM layer per crossing
    unsigned first_bx = 0;           // front-end crossing number of the first crossing
};

struct TrackTruth {
    uint64_t id = 0;
    double position = 0.0;
    double slope = 0.0;
    int key = 0;                     // half-strip under the track in the key layer
    uint8_t layers = 0;              // cathode layers whose triad was sent
    uint8_t late = 0;                // of those, the layers sent one crossing late
    uint8_t gem_layers = 0;          // GEM layers with a cluster
    uint64_t decode_crossing = 0;    // crossing in which the on-time triads decode
};

struct GeneratedCrossing {
    uint64_t crossing = 0;
    unsigned bx = 0;
    std::array<uint16_t, lane_count> lane_words{};
    std::array<uint16_t, gem_slot_count> gem_slots{};
    std::vector<TrackTruth> tracks;  // tracks whose on-time triads decode in this crossing
};

struct GeneratorCounters {
    uint64_t tracks = 0;
    uint64_t background_hits = 0;
    uint64_t hits_lost_busy = 0;     // stream still sending an earlier triad
    uint64_t gem_clusters_lost = 0;  // more than four clusters in a GEM layer
};

class EventGenerator {
public:
    explicit EventGenerator(uint64_t seed, const GeneratorConfig& config = GeneratorConfig());

    void set_config(const GeneratorConfig& config) { config_ = config; }
    const GeneratorConfig& config() const { return config_; }

    // A track added here starts in the next crossing, with the configured
    // scattering and efficiencies. A bit set in late_mask delays that layer.
    void add_track(double position, double slope, uint8_t late_mask = 0);

    GeneratedCrossing next();
    const GeneratorCounters& counters() const { return counters_; }

    static CrossingInput crossing_input(const GeneratedCrossing& crossing);

private:
    struct PlannedTrack {
        double position;
        double slope;
        bool explicit_late;
        uint8_t late_mask;
    };
    struct PendingHit {
        int layer;
        int half_strip;
        int64_t track_id;            // -1 for background
    };
    struct Stream {
        uint8_t remaining = 0;
        std::array<uint8_t, 3> bits{};
    };
    struct PendingGem {
        uint64_t crossing;
        int gem_layer;
        uint16_t cluster;
    };

    void start_track(const PlannedTrack& plan);
    void start_triad(const PendingHit& hit);
    TrackTruth* pending(int64_t track_id);

    GeneratorConfig config_;
    Random random_;
    uint64_t crossing_ = 0;
    unsigned bx_;
    uint64_t next_id_ = 0;
    std::vector<PlannedTrack> planned_;
    std::vector<PendingHit> late_hits_;
    std::vector<TrackTruth> pending_truth_;
    std::vector<PendingGem> pending_gem_;
    std::array<std::array<Stream, cathode_layers>, lane_count> streams_{};
    GeneratorCounters counters_;
};

}  // namespace tmb
